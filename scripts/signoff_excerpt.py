#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : short excerpt of one sign-off run for runs/signoff/
# ============================================================================
"""Write the excerpt of a sign-off run that runs/signoff/ keeps.

The excerpt holds a header given on the command line, the command's own
output lines from its log (with the notes left out), the verdicts of its
mutant check, and the worst setup path at SS and the worst hold path at FF
of each mode, the lowest slack among the paths of the command's timing\nreports.

    signoff_excerpt.py --log RUN.log --out OUT_FOLDER --header TEXT > EXCERPT

A missing log, report or report section stops the script with an error,
so that no excerpt is written from a partial run.
"""

import argparse
import csv
import os
import re
import sys

MODES = ("func", "shift")
SIDES = (("setup", "SS"), ("hold", "FF"))


def fail(message):
    sys.exit(f"signoff_excerpt: {message}")


def output_lines(log):
    """The command's own lines: checks, figures and verdict, no notes."""
    lines = []
    for line in open(log):
        line = line.rstrip("\n")
        if re.match(r"(signoff \S+: |(PASS|FAIL|N/A|OPEN) +\w|figures: |SIGNOFF )", line):
            lines.append(line)
        elif line.lstrip().startswith("fail "):
            lines.append(line)
    if not any(line.startswith("SIGNOFF ") for line in lines):
        fail(f"{log} has no SIGNOFF verdict line")
    return lines


def mutant_lines(folder):
    path = os.path.join(folder, "mutants", "mutants.csv")
    if not os.path.exists(path):
        fail(f"no {path}")
    rows = list(csv.DictReader(open(path)))
    if not rows:
        fail(f"{path} has no rows")
    lines = ["# Mutant verdicts (mutants/mutants.csv), count by draw and verdict:"]
    for draw in sorted({row["draw"] for row in rows}):
        counts = {}
        for row in rows:
            if row["draw"] == draw:
                counts[row["verdict"]] = counts.get(row["verdict"], 0) + 1
        lines.append("# " + draw + ": " + ", ".join(f"{n} {v}" for v, n in sorted(counts.items())))
    for row in rows:
        if row["verdict"] != "caught":
            lines.append(f"# {row['number']} ({row['draw']}, {row['verdict']}): {row['change']}")
    return lines


def worst_path(folder, mode, kind, corner):
    """The path of lowest slack among all paths of the report, which lists
    one or more paths for each path group."""
    path = os.path.join(folder, "timing", mode, corner, kind + ".rpt")
    if not os.path.exists(path):
        fail(f"no {path}")
    worst = None
    for block in re.split(r"(?m)^(?=Startpoint: )", open(path).read())[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
        if not (start and end and slack):
            fail(f"{path} has a path without a start, an end or a slack")
        if worst is None or float(slack.group(1)) < worst[2]:
            worst = (start.group(1), end.group(1), float(slack.group(1)))
    if worst is None:
        fail(f"{path} has no path")
    return f"{mode} {kind:5s} {corner}: {worst[0]} -> {worst[1]}, {worst[2]:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the command's output, as printed")
    parser.add_argument("--out", required=True, help="the run's output folder (--out)")
    parser.add_argument("--header", required=True, help="header text, one or more lines")
    args = parser.parse_args()
    if not os.path.exists(args.log):
        fail(f"no {args.log}")
    text = ["# " + line for line in args.header.splitlines()]
    text += ["# Written by scripts/signoff_excerpt.py from the run's log and output folder."]
    text += output_lines(args.log)
    text += [""] + mutant_lines(args.out)
    text += ["", "# Worst path of each mode, setup at SS and hold at FF (lowest slack in each report):"]
    text += ["# start -> end, slack in ns"]
    for mode in MODES:
        for kind, corner in SIDES:
            text.append(worst_path(args.out, mode, kind, corner))
    print("\n".join(text))


if __name__ == "__main__":
    main()
