#!/usr/bin/env python3
# ============================================================================
# hold_area.py : area of hold repair buffers against cell area
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402

# Hold repair names every buffer it inserts hold<N> (hold buffers HB* or
# plain BUF* where those are barred), and later repairs resize such a buffer
# under the same name. Registers of the RTL named hold1 carry a suffix.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_CELL = re.compile(r"^(HB|BUF)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent, not reached")
    args = parser.parse_args()

    try:
        cells, physical, blocks = layout_cells.standard_cells(args.def_path, args.lefs)
    except layout_cells.LayoutError as error:
        print(f"FAIL hold_buffer_area {args.level}: {error}")
        sys.exit(1)

    total = sum(master.area for _, master in cells)
    hold = [master for instance, master in cells
            if HOLD_NAME.search(instance) and HOLD_CELL.match(master.name)]
    hold_area = sum(master.area for master in hold)
    share = 100.0 * hold_area / total
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"{verdict} hold_buffer_area {args.level}: {share:.2f}% ({len(hold)} hold buffers, "
          f"{hold_area:.1f} of {total:.1f} um2 in {len(cells)} standard cells; limit under {args.limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
