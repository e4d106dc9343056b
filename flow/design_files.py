#!/usr/bin/env python3
"""List a design description's source or constraint files"""

import json
import sys

description = json.load(open(sys.argv[1]))
key = sys.argv[2] if len(sys.argv) > 2 else "files"
if key == "sdc":
    print(" ".join(description["flow"]["sdc"]))
else:
    print(" ".join(description[key]))
