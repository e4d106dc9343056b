#!/usr/bin/env python3
# Frozen exceptions against the ECO plan

import argparse
import json
import re
import sys
import tomllib

LINE_WIDTH = 104


def used_names(plans):
    """The spares that the plans use, then the cells whose pins they move, each once and in plan order."""
    names = []
    for path in plans:
        with open(path) as handle:
            plan = json.load(handle)
        spares = [gate["spare"] for gate in plan["gates"]]
        moved = [edit["instance"] for edit in plan["edits"]]
        print(f"metal except: {path} uses {len(set(spares))} spares and moves pins of {len(set(moved))} cells")
        for name in spares + moved:
            if name not in names:
                names.append(name)
    return names


def write_list(path, names):
    """Replace the except list of the [frozen] table in place, leaving every other line as it is."""
    with open(path) as handle:
        text = handle.read()
    table = re.search(r"^\[frozen\]\s*$", text, re.MULTILINE)
    if table is None:
        raise SystemExit(f"metal except: {path} has no [frozen] table")
    following = re.search(r"^\[", text[table.end():], re.MULTILINE)
    end = table.end() + (following.start() if following else len(text[table.end():]))
    section = text[table.end():end]
    current = re.search(r"^except\s*=\s*\[", section, re.MULTILINE)
    if current is None:
        raise SystemExit(f"metal except: {path} has no except list under [frozen]")

    # Find the list's closing bracket, since names hold brackets of their own
    start = current.start()
    position = current.end()
    quoted = False
    while position < len(section) and (quoted or section[position] != "]"):
        if section[position] == '"':
            quoted = not quoted
        position += 1
    if position == len(section):
        raise SystemExit(f"metal except: the except list of {path} has no end")

    # Wrap the quoted names into lines of the file's usual width
    lines = []
    line = " "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > LINE_WIDTH:
            lines.append(line)
            line = " "
        line += item
    if names:
        lines.append(line)
    block = "except = [\n" + "".join(entry + "\n" for entry in lines) + "]" if names else "except = []"
    section = section[:start] + block + section[position + 1:]
    with open(path, "w") as handle:
        handle.write(text[:table.end()] + section + text[end:])
    print(f"metal except: wrote {len(names)} exceptions into {path}")


def main():
    parser = argparse.ArgumentParser(description="Compare the [frozen] exceptions of a sign-off configuration "
                                                 "with the spares that the ECO plan uses and the cells whose pins "
                                                 "it moves, or write them from the plan")
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", nargs="+", required=True, help="plan.json of the ECO")
    parser.add_argument("--write", action="store_true", help="write the list from the plan into the configuration")
    parser.add_argument("--short", action="store_true", help="compare the list without its last name")
    args = parser.parse_args()

    # Read both lists
    used = used_names(args.plan)
    if args.write:
        write_list(args.config, used)
    with open(args.config, "rb") as handle:
        listed = tomllib.load(handle).get("frozen", {}).get("except")
    if listed is None:
        print(f"metal except: FAIL {args.config} has no [frozen] except list")
        return 1
    if args.short:
        print(f"metal except: comparing the list without {listed[-1] if listed else 'a name'}, which must fail")
        listed = listed[:-1]

    # Compare them
    missing = sorted(set(used) - set(listed))
    extra = sorted(set(listed) - set(used))
    doubled = len(listed) - len(set(listed))
    if not used:
        print("metal except: FAIL the plan uses no spare and moves no pin")
    if missing:
        print(f"metal except: FAIL used but not listed: {', '.join(missing)}")
    if extra:
        print(f"metal except: FAIL listed but not used: {', '.join(extra)}")
    if doubled:
        print(f"metal except: FAIL {doubled} names listed twice")
    if missing or extra or doubled or not used:
        return 1
    print(f"metal except: PASS {len(listed)} exceptions, each a spare that the ECO uses or a cell whose pin it moves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
