#!/usr/bin/env python3
# Hand-off constraint files of one level and mode

import argparse
import os
import sys

TAG = "handoff"
CORNERS = ("SS", "TT", "FF")


def say(message):
    print(f"{TAG}: {message}", flush=True)


def read(path):
    if not os.path.exists(path):
        raise FileNotFoundError(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def references(path):
    rows = []
    for line in read(path).splitlines():
        clock, pin, early, late = line.split("\t")
        rows.append((clock, pin, float(early), float(late)))
    if not rows:
        raise ValueError(f"{path} names no reference register")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write one constraint file for a level and mode, or one for each "
                                                 "corner where sign-off's reference registers differ by corner.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--logs", required=True, help="folder of the constraint sessions")
    parser.add_argument("--out", required=True, help="folder of the hand-off constraint files")
    parser.add_argument("--source", required=True, help="commit and layout that the files come from")
    args = parser.parse_args()

    stem = f"{args.level}_{args.mode}"
    try:
        bodies = {corner: read(os.path.join(args.logs, f"constraints_{stem}_{corner}.body.sdc")) for corner in CORNERS}
        chosen = {corner: references(os.path.join(args.logs, f"constraints_{stem}_{corner}.references"))
                  for corner in CORNERS}
    except (OSError, ValueError) as error:
        say(f"FAIL {stem}: {error}")
        return 1

    # One file serves every corner where the commands agree, reference registers included
    if len(set(bodies.values())) == 1:
        groups = [(CORNERS, f"{stem}.sdc")]
    else:
        groups = [((corner,), f"{stem}_{corner}.sdc") for corner in CORNERS]

    os.makedirs(args.out, exist_ok=True)
    published = []
    for corners, name in groups:
        first = corners[0]
        which = ", ".join(corners[:-1]) + " and " + corners[-1] if len(corners) > 1 else corners[0]
        header = [f"# {args.level} {args.mode} constraints for {which}, from {args.source}",
                  "# Times in ps, capacitances in fF. Clocks are propagated.",
                  "# The port budgets count from the mean clock arrival at the registers. Each clock's budgets name",
                  "# the register that sign-off found nearest that mean on this layout and its extracted wires, at",
                  f"# {which}, so that the timer credits the clock path that a port's register shares with it:"]
        for clock, pin, _, _ in chosen[first]:
            header.append(f"#   {clock}: {pin}")
        header.append("# Clock the registers that meet these ports outside the level at each reference register's")
        header.append("# arrival from the level's clock port, in ps, midway between its early and late arrival:")
        for corner in corners:
            for clock, pin, early, late in chosen[corner]:
                header.append(f"#   {clock} at {corner}: {(early + late) / 2:.1f}")
        header.append("# A clock that reaches no register of this level has its budgets counted from its port.")
        if len(corners) == 1:
            header.append("# Sign-off chose other registers at the other corners, which have files of their own.")
        path = os.path.join(args.out, name)
        with open(path, "w") as handle:
            handle.write("\n".join(header) + "\n" + bodies[first])
        for corner in corners:
            published.append(f"{corner}\t{path}\n")
        say(f"{name} for {which}: " + ", ".join(f"{clock} from {pin}" for clock, pin, _, _ in chosen[first]))

    with open(os.path.join(args.logs, f"constraints_{stem}.published"), "w") as handle:
        handle.writelines(published)
    return 0


if __name__ == "__main__":
    sys.exit(main())
