"""Level settings read from the flow's make files"""

import re
from pathlib import Path

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")


def read_settings(path):
    """Return the plain assignments of a config.mk and the files it includes."""
    path = Path(path)
    values = {}
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        include = re.match(r"^\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if include:
            values.update(read_settings(path.parent / include.group(1)))
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            value = values[name] + " " + value
        values[name] = value
    return values


def number(settings, name):
    """Return a numeric setting, or stop with its name."""
    if name not in settings:
        raise SystemExit(f"setting {name} is missing")
    return float(settings[name])


def lef_sizes(paths):
    """Return {macro: (width, height)} from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path):
    """Return [(master, instance)] of a flat structural Verilog netlist."""
    cells = []
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        master, instance = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells.append((master, instance.lstrip("\\")))
    return cells
