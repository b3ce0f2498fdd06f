#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : feed points of the top's bump array on M9
# ============================================================================
"""Prints the [power] sources of signoff/gdm_top.toml from a DEF of the top.

Each rail has bumps on a square lattice of PITCH um, the two rails offset by
half a pitch. A bump feeds the nearest M9 strap of its own net, at the
bump's height.
"""

import re
import sys

PITCH = 50.0


def stripes(def_text, net, layer):
    start = def_text.find("SPECIALNETS")
    end = def_text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit("bump_sources: no SPECIALNETS section")
    section = def_text[start:end]
    head = section.find("- " + net + " ")
    if head < 0:
        sys.exit("bump_sources: no special net " + net)
    body = section[head:section.find(";", head)]
    pattern = r"(?:NEW|ROUTED) " + layer + r" \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
    found = []
    for x0, y0, x1, y1 in re.findall(pattern, body):
        if x0 != x1:
            continue
        found.append((int(x0), int(y0), int(y1)))
    if not found:
        sys.exit("bump_sources: no upright %s stripe of %s" % (layer, net))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py TOP.def")
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        sys.exit("bump_sources: no units or die area")
    scale = float(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale

    for net, offset in (("VDD", PITCH / 2.0), ("VSS", PITCH)):
        lines = stripes(text, net, "M9")
        points = []
        y = offset
        while y < height:
            x = offset
            while x < width:
                best = min(lines, key=lambda line: abs(line[0] / scale - x))
                if best[1] / scale <= y <= best[2] / scale:
                    points.append((best[0] / scale, y))
                x += PITCH
            y += PITCH
        body = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
        print("sources.%s = [%s]" % (net, body))


if __name__ == "__main__":
    main()
