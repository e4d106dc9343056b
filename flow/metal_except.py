#!/usr/bin/env python3
# Frozen exceptions against the ECO plans

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="Compare the [frozen] exceptions of a sign-off configuration "
                                                 "with the spares that the ECO plans use and the cells whose pins "
                                                 "they move")
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", nargs="+", required=True, help="plan.json of each ECO")
    args = parser.parse_args()

    # Read both lists
    with open(args.config, "rb") as handle:
        listed = tomllib.load(handle).get("frozen", {}).get("except")
    if listed is None:
        print(f"metal except: FAIL {args.config} has no [frozen] except list")
        return 1
    used = set()
    for path in args.plan:
        with open(path) as handle:
            plan = json.load(handle)
        spares = {gate["spare"] for gate in plan["gates"]}
        moved = {edit["instance"] for edit in plan["edits"]}
        print(f"metal except: {path} uses {len(spares)} spares and moves pins of {len(moved)} cells")
        used |= spares | moved

    # Compare them
    missing = sorted(used - set(listed))
    extra = sorted(set(listed) - used)
    doubled = len(listed) - len(set(listed))
    if missing:
        print(f"metal except: FAIL used but not listed: {', '.join(missing)}")
    if extra:
        print(f"metal except: FAIL listed but not used: {', '.join(extra)}")
    if doubled:
        print(f"metal except: FAIL {doubled} names listed twice")
    if missing or extra or doubled:
        return 1
    print(f"metal except: PASS {len(listed)} exceptions, each a spare that an ECO uses or a cell whose pin it moves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
