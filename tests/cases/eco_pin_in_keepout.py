#!/usr/bin/env python3
"""Revised top layout with one memory link pin under the keep-out."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
die_east = None
state = "before"
with open(source) as text, open(target, "w") as out:
    for line in text:
        if line.startswith("DIEAREA"):
            die_east = int(re.findall(r"-?\d+", line)[2])
        elif state == "before" and line.strip().startswith("- mem_"):
            name = line.split()[1]
            state = "found"
        elif state == "found" and re.search(r"\+ (PLACED|FIXED) \(", line):
            # Put the pin 20 um in from the south-east corner, under the keep-out
            line = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \)", rf"\1 ( {die_east - 20000} 0 )", line)
            print(f"case: {name} moved under the keep-out")
            state = "done"
        out.write(line)
if state != "done":
    sys.exit("case: no memory link pin found")
