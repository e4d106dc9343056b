#!/usr/bin/env python3
# Sources of the metal ECO: the frozen RTL and testbench with the patches of eco/ applied

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ("rtl", "tb")


def rewrite(description, out_root, prefix):
    """A design description whose RTL and bench files point into the patched copy."""
    with open(description) as handle:
        data = json.load(handle)

    def moved(path):
        top = path.split("/", 1)[0]
        return f"{prefix}/{path}" if top in COPIED else path

    data["files"] = [moved(path) for path in data["files"]]
    if data.get("bench"):
        data["bench"]["files"] = [moved(path) for path in data["bench"]["files"]]
    target = os.path.join(out_root, description)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project root")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--designs", nargs="+", required=True)
    arguments = parser.parse_args()

    # Copy the frozen sources
    source_root = os.path.join(arguments.out, "src")
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    for folder in COPIED:
        shutil.copytree(folder, os.path.join(source_root, folder))
    print(f"metal sources: copied {', '.join(COPIED)} into {source_root}")

    # Apply each patch, which must apply exactly
    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", source_root,
                                 "-i", os.path.abspath(patch)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"metal sources: {patch} does not apply exactly to the frozen sources")
        print(f"metal sources: applied {patch}")

    # Point the design descriptions at the copy
    for description in arguments.designs:
        target = rewrite(description, arguments.out, source_root)
        print(f"metal sources: wrote {target}")


if __name__ == "__main__":
    main()
