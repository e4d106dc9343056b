#!/usr/bin/env python3
# Bench runs against planted mutants

import argparse
import json
import os
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tools", "bench.sh")


def descriptions(tree):
    """Design descriptions of the top-level bench and the partition's own bench, on the RTL in a folder and on
    the bench files that the folder holds copies of."""
    def place(name):
        copy = os.path.join(tree, name)
        return copy if name.startswith("rtl/") or os.path.exists(copy) else os.path.join(ROOT, name)

    top = json.load(open(os.path.join(ROOT, "design.json")))
    top["files"] = [place(name) for name in top["files"]]
    top["bench"]["files"] = [place(name) for name in top["bench"]["files"]]

    # The partition's bench is the extra bench of its sign-off configuration
    slice_design = json.load(open(os.path.join(ROOT, "designs", "xdb_slice.json")))
    with open(os.path.join(ROOT, "signoff", "xdb_slice.toml"), "rb") as handle:
        extra = tomllib.load(handle)["extra_bench"][0]
    partition = {
        "files": [place(name) for name in slice_design["files"]],
        "bench": {
            "top": extra["top"],
            "files": [place(name) for name in extra["files"]],
            "seconds": slice_design["bench"]["seconds"],
            "plusargs": extra["plusargs"],
        },
    }
    return {"top": top, "slice": partition}


def patched_files(patch):
    """Files that a patch changes, relative to the project root."""
    names = []
    for line in open(patch):
        if line.startswith("+++ "):
            names.append(line.split()[1].split("/", 1)[1])
    return names


def run_bench(work, tree, bench, runs):
    """Run the bench's runs in the simulator and return whether all of them passed."""
    os.makedirs(work, exist_ok=True)
    description = os.path.join(work, f"{bench}.json")
    with open(description, "w") as handle:
        json.dump(descriptions(tree)[bench], handle, indent=1)
    result = subprocess.run([BENCH, description, os.path.join(work, bench)] + runs, cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print(f"  {line}", flush=True)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Run the benches against planted mutants.")
    parser.add_argument("--work", required=True, help="folder for the copies and logs")
    parser.add_argument("mutants", nargs="+", help="PATCH:BENCH:RUN, with BENCH top or slice")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Check every run of both benches on the RTL as it is
    print("mutant tests: every run of both benches on rtl/", flush=True)
    clean = True
    for bench in ("top", "slice"):
        clean = run_bench(os.path.join(work, "rtl"), ROOT, bench, []) and clean
    if not clean:
        print("mutant tests: FAIL, a run fails without a mutant")
        return 1

    # Plant each mutant in a copy of rtl/ and of the bench files that it names, and run the bench's named run,
    # which must fail
    survivors = []
    for entry in args.mutants:
        patch, bench, run = entry.split(":")
        name = os.path.splitext(os.path.basename(patch))[0]
        copy = os.path.join(work, name)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
        for target in patched_files(os.path.join(ROOT, patch)):
            if target.startswith("tb/"):
                os.makedirs(os.path.dirname(os.path.join(copy, target)), exist_ok=True)
                shutil.copy(os.path.join(ROOT, target), os.path.join(copy, target))
        with open(os.path.join(ROOT, patch)) as handle:
            applied = subprocess.run(["patch", "--quiet", "-p1", "--fuzz=0"], cwd=copy, stdin=handle)
        if applied.returncode != 0:
            print(f"mutant tests: {name} does not apply")
            survivors.append(name)
            continue
        print(f"mutant tests: {name}, expecting {bench} +test={run} to fail", flush=True)
        if run_bench(copy, copy, bench, [f"+test={run}"]):
            print(f"mutant tests: {name} SURVIVED +test={run}", flush=True)
            survivors.append(name)
        else:
            print(f"mutant tests: {name} caught by +test={run}", flush=True)

    caught = len(args.mutants) - len(survivors)
    print(f"mutant tests: {caught} caught, {len(survivors)} survived")
    if survivors:
        print(f"mutant tests: FAIL, survivors: {' '.join(survivors)}")
        return 1
    print("mutant tests: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
