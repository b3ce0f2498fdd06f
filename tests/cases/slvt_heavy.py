#!/usr/bin/env python3
# ============================================================================
# slvt_heavy.py : layout with every other cell in SLVT
# ============================================================================

import re
import sys

FLAVOUR = re.compile(r"^(\s*-\s+\S+\s+)(?!TAPCELL|FILLER|DECAP)(\S+_ASAP7_75t_)(R|L)(\s)")

source, target = sys.argv[1:3]
inside = False
seen = 0
swapped = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = FLAVOUR.match(line)
            if match:
                seen += 1
                if seen % 2 == 0:
                    line = FLAVOUR.sub(r"\1\2SL\4", line, count=1)
                    swapped += 1
        out.write(line)
print(f"{target}: {swapped} of {seen} LVT and RVT cells turned to SLVT")
