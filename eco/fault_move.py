#!/usr/bin/env python3
"""Fault for the ECO check: move one start cell of a DEF 20 um east."""

import re
import sys

source, target = sys.argv[1:3]
moved = None
with open(source) as layout, open(target, "w") as out:
    for line in layout:
        match = re.match(r"(\s*- (_\d+_) \S+ .*\+ PLACED \( )(\d+)( \d+ \).*)", line, re.S)
        if moved is None and match:
            moved = match.group(2)
            line = f"{match.group(1)}{int(match.group(3)) + 20000}{match.group(4)}"
        out.write(line)
if moved is None:
    sys.exit("no synthesized cell found to move")
print(f"Moved {moved} by 20 um")
