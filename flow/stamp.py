#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        if name.startswith("value:"):
            lines.append(f"{hashlib.sha256(name.encode()).hexdigest()}  {name[:60]}")
            continue
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    text = "\n".join(lines) + "\n"

    # Rewrite the stamp only when a hash moved, so make sees a new date only then
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: inputs of {stamp.name} changed")


if __name__ == "__main__":
    main()
