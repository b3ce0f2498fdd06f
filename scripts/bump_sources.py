#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : feed points of the top's bump array on M9
# ============================================================================
"""Prints the [power] sources of signoff/gdm_top.toml from a DEF of the top.

Each rail has bumps on a square lattice, the two rails offset by half a
pitch in both directions. Over each partition the lattice is finer and
starts from the partition's own corner. A bump's pad feeds every M9 strap
of its own net that it covers, at points along the pad's height.
"""

import re
import sys

# Pitches of one rail's bumps (Ohio-GDM Specification, section 7.2)
PARTITION_PITCH = 36.0
OPEN_PITCH      = 50.0

# Pad and its feed points
PAD       = 16.0
FEED_STEP = 4.0

PARTITION_CELL = "gdm_channel"


def section(text, name):
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name, start)
    if start < 0 or end < 0:
        sys.exit("bump_sources: no %s section" % name)
    return text[start:end]


def stripes(def_text, net, layer):
    body = section(def_text, "SPECIALNETS")
    head = body.find("- " + net + " ")
    if head < 0:
        sys.exit("bump_sources: no special net " + net)
    body = body[head:body.find(";", head)]
    pattern = (r"(?:NEW|ROUTED) " + layer +
               r" (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    found = []
    for width, x0, y0, x1, y1 in re.findall(pattern, body):
        if x0 != x1:
            continue
        half = int(width) // 2
        found.append((int(x0) - half, int(x0) + half, int(y0), int(y1)))
    if not found:
        sys.exit("bump_sources: no upright %s stripe of %s" % (layer, net))
    return found


def partitions(def_text, scale, size):
    body = section(def_text, "COMPONENTS")
    pattern = r"- (\S+) " + PARTITION_CELL + r" .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    found = []
    for name, x, y, orient in re.findall(pattern, body):
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        found.append((int(x) / scale, int(y) / scale, width, height))
    if not found:
        sys.exit("bump_sources: no %s in the DEF" % PARTITION_CELL)
    return found


def partition_size(lef_path):
    text = open(lef_path).read()
    macro = text.find("MACRO " + PARTITION_CELL)
    size = re.compile(r"SIZE (\S+) BY (\S+) ;").search(text, macro)
    if macro < 0 or not size:
        sys.exit("bump_sources: no size of %s in %s" % (PARTITION_CELL, lef_path))
    return float(size.group(1)), float(size.group(2))


def lattice(x0, y0, x1, y1, pitch, shift):
    """Bump centres of one rail in a box, the lattice centred in the box."""
    columns = int(round((x1 - x0) / pitch))
    rows = int(round((y1 - y0) / pitch))
    left = x0 + (x1 - x0 - columns * pitch) / 2.0 + pitch / 4.0 + shift
    bottom = y0 + (y1 - y0 - rows * pitch) / 2.0 + pitch / 4.0 + shift
    return [(left + i * pitch, bottom + j * pitch) for j in range(rows) for i in range(columns)]


def bumps(width, height, blocks, shift_of):
    """Bump centres of one rail: fine over the partitions, open elsewhere."""
    centres = []
    for x, y, w, h in blocks:
        centres += lattice(x, y, x + w, y + h, PARTITION_PITCH, shift_of(PARTITION_PITCH))
    # Open lattice below the partitions' row, pads clear of it.
    floor = min(y for _, y, _, _ in blocks)
    for cx, cy in lattice(0.0, 0.0, width, floor, OPEN_PITCH, shift_of(OPEN_PITCH)):
        if cy + PAD / 2.0 <= floor:
            centres.append((cx, cy))
    return centres


def feeds(centre, lines, scale):
    """Points on each strap of the net under the pad."""
    cx, cy = centre
    points = []
    steps = int(PAD / FEED_STEP)
    for left, right, bottom, top in lines:
        if right / scale < cx - PAD / 2.0 or left / scale > cx + PAD / 2.0:
            continue
        x = (left + right) / 2.0 / scale
        for k in range(steps):
            y = cy - PAD / 2.0 + FEED_STEP * (k + 0.5)
            if bottom / scale <= y <= top / scale:
                points.append((x, y))
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py TOP.def PARTITION.lef")
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        sys.exit("bump_sources: no units or die area")
    scale = float(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale
    blocks = partitions(text, scale, partition_size(sys.argv[2]))

    # VDD on the lattice, VSS half a pitch up and to the right
    for net, shift_of in (("VDD", lambda pitch: 0.0), ("VSS", lambda pitch: pitch / 2.0)):
        lines = stripes(text, net, "M9")
        points = []
        centres = bumps(width, height, blocks, shift_of)
        for centre in centres:
            found = feeds(centre, lines, scale)
            if not found:
                sys.exit("bump_sources: %s bump at (%.1f, %.1f) covers no strap" % ((net,) + centre))
            points += found
        body = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
        print("# %s: %d bumps, %d feed points" % (net, len(centres), len(points)))
        print("sources.%s = [%s]" % (net, body))


if __name__ == "__main__":
    main()
