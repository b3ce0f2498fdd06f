#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells among standard cells
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells  # noqa: E402

FLAVOURS = ("_SL", "_L", "_R")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent, at most")
    args = parser.parse_args()

    try:
        cells, physical, blocks = layout_cells.standard_cells(args.def_path, args.lefs)
        counts = dict.fromkeys(FLAVOURS, 0)
        for instance, master in cells:
            flavour = next((f for f in FLAVOURS if master.name.endswith(f)), None)
            if flavour is None:
                raise layout_cells.LayoutError(f"{instance}: {master.name} has no threshold suffix")
            counts[flavour] += 1
    except layout_cells.LayoutError as error:
        print(f"FAIL slvt_share {args.level}: {error}")
        sys.exit(1)

    share = 100.0 * counts["_SL"] / len(cells)
    slvt_area = sum(master.area for _, master in cells if master.name.endswith("_SL"))
    area_share = 100.0 * slvt_area / sum(master.area for _, master in cells)
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share {args.level}: {share:.2f}% of cells ({counts['_SL']} SLVT, {counts['_L']} LVT, "
          f"{counts['_R']} RVT; {len(cells)} standard cells, {physical} taps and fillers and "
          f"{blocks} macros left out; {area_share:.2f}% of cell area; limit at most {args.limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
