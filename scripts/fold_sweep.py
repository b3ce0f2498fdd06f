#!/usr/bin/env python3
# ============================================================================
# fold_sweep.py : staging occupancy under claimed folds, swept
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

WINDOWS = (8, 12, 16, 20, 24, 28, 32)
GROUPS = (4, 2)

SWEEP_LINE = re.compile(
    r"^SWEEP window (?P<window>\d+) distance (?P<distance>\d+) groups (?P<groups>\d+) "
    r"peak (?P<peak>-?\d+) bound (?P<bound>-?\d+) overflow (?P<overflow>-?\d+)$", re.MULTILINE)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$", re.MULTILINE)
COLUMNS = ("window", "distance", "groups", "peak", "bound", "overflow", "verdict")


def points(windows, groups_list):
    # A fold reaches the same bank only at a multiple of the group count
    for window in windows:
        for groups in groups_list:
            for distance in range(window - 2, window + 11):
                if distance % groups == 0:
                    yield window, distance, groups


def run_point(binary, period, log_dir, margin, point):
    window, distance, groups = point
    log = os.path.join(log_dir, f"fold_sweep_w{window}_d{distance}_g{groups}.log")
    command = [binary, "+test=fold_sweep", f"+window={window}", f"+fold_distance={distance}",
               f"+groups={groups}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=600)
        output = result.stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        output = f"not run: {error}\n"
    with open(log, "w") as handle:
        handle.write(output)

    row = {"window": window, "distance": distance, "groups": groups, "peak": "-",
           "bound": window + margin, "overflow": "-", "log": log}
    line = SWEEP_LINE.search(output)
    verdicts = VERDICT.findall(output)
    if line is None or not verdicts:
        row["verdict"] = "FAIL (no sweep line)" if line is None else "FAIL (no verdict)"
        return row
    figures = {key: int(value) for key, value in line.groupdict().items()}
    if (figures["window"], figures["distance"], figures["groups"]) != point:
        row["verdict"] = "FAIL (wrong point)"
        return row
    row.update(peak=figures["peak"], overflow=figures["overflow"])
    reasons = []
    if verdicts[-1] != "PASS":
        reasons.append("bench")
    if figures["peak"] < 0 or figures["peak"] > window + margin:
        reasons.append("peak")
    if figures["overflow"] != 0:
        reasons.append("overflow")
    row["verdict"] = "PASS" if not reasons else "FAIL (" + ", ".join(reasons) + ")"
    return row


def write_table(rows, path, style):
    widths = [max(len(name), *(len(str(row[name])) for row in rows)) for name in COLUMNS]
    with open(path, "w") as handle:
        if style == "tsv":
            handle.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                handle.write("\t".join(str(row[name]) for name in COLUMNS) + "\n")
            return
        rule = "  ".join("=" * width for width in widths)
        handle.write(rule + "\n")
        handle.write("  ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write("  ".join(str(row[name]).ljust(width)
                                   for name, width in zip(COLUMNS, widths)).rstrip() + "\n")
        handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", default="build/tb/verilator/Vgdm_tb")
    parser.add_argument("--period", default="0.8889", help="core clock period in ns")
    parser.add_argument("--out", required=True, help="table, .tsv or .rst")
    parser.add_argument("--logs", default="build/tb/fold_sweep")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--margin", type=int, default=16, help="occupancy bound is W plus this")
    parser.add_argument("--windows", type=int, nargs="+", default=list(WINDOWS))
    parser.add_argument("--groups", type=int, nargs="+", default=list(GROUPS))
    args = parser.parse_args()

    if args.jobs > 4:
        parser.error("at most 4 jobs")
    os.makedirs(args.logs, exist_ok=True)
    sweep = list(points(args.windows, args.groups))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda point: run_point(args.binary, args.period, args.logs, args.margin, point),
                             sweep))

    write_table(rows, args.out, "tsv" if args.out.endswith(".tsv") else "rst")
    failed = [row for row in rows if row["verdict"] != "PASS"]
    for window in sorted({row["window"] for row in rows}):
        group = [row for row in rows if row["window"] == window and isinstance(row["peak"], int)]
        peak = max((row["peak"] for row in group), default="-")
        print(f"W {window}: sampled peak {peak} (bound {window + args.margin})")
    for row in failed:
        print(f"FAIL W {row['window']} distance {row['distance']} groups {row['groups']}: "
              f"{row['verdict']} ({row['log']})")
    verdict = "PASS" if not failed else "FAIL"
    print(f"{verdict} fold_sweep: {len(rows) - len(failed)} of {len(rows)} points pass, table in {args.out}")
    sys.exit(0 if rows and not failed else 1)


if __name__ == "__main__":
    main()
