#!/usr/bin/env python3
# ============================================================================
# commit_bound.py : staging commit bound and window range, tabulated
# ============================================================================

import argparse
import sys

CLAIM_LIMIT = 3
CLAIM_SPAN = 16
ISSUE_TO_FREE = 9
FOLD_SLACK = 16
WINDOW_MIN = 8


def claims_in(length):
    # Most claims that the limit allows in a stretch of this many cycles
    if length <= 0:
        return 0
    return CLAIM_LIMIT * (length // CLAIM_SPAN) + min(CLAIM_LIMIT, length % CLAIM_SPAN)


def issue_delay(window):
    # Claims in port cycles a+4 to a+W+d for the entry allocated in cycle a
    delay = 0
    while delay + 1 <= claims_in(window + delay + 1 - 3):
        delay += 1
    return delay


def late_claims_searched(window):
    # Claims from a+8 on that still allocate, with the claims placed in runs
    # of three at every phase; claims in a+4 to a+7 only lengthen the stretch
    best = 0
    for phase in range(CLAIM_SPAN):
        cycles = [4 + phase + CLAIM_SPAN * run + k for run in range(window // 8 + 4)
                  for k in range(CLAIM_LIMIT)]
        delay = 0
        for _ in range(4 * window):
            end = window + delay
            early = sum(1 for t in cycles if 4 <= t <= 7 and t <= end)
            late = sum(1 for t in cycles if 8 <= t <= end)
            if early + late == delay:
                break
            delay = early + late
        else:
            raise RuntimeError(f"no fixed point at window {window}, phase {phase}")
        best = max(best, late)
    return best


LATE_OFFSET = 0


def late_claims(window):
    # Closed form used by the RTL and the testbench; --late-offset moves it
    # to show that the comparison with the search can fail
    stretch = window - 18 + LATE_OFFSET
    if stretch <= 0:
        return 3
    return 3 + 3 * (stretch // 13) + min(3, stretch % 13)


def commit_slack(window):
    return max(FOLD_SLACK, late_claims(window) + ISSUE_TO_FREE)


def window_limit(depth):
    limit = WINDOW_MIN
    for window in range(WINDOW_MIN, depth - 15):
        if window + commit_slack(window) <= depth:
            limit = window
    return limit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", default="32,40,48,56,64")
    parser.add_argument("--windows", type=int, default=64, help="largest window tabulated")
    parser.add_argument("--late-offset", type=int, default=0, help="bad input: shift the closed form")
    args = parser.parse_args()
    global LATE_OFFSET
    LATE_OFFSET = args.late_offset

    mismatches = [w for w in range(WINDOW_MIN, 129) if late_claims(w) != late_claims_searched(w)]
    if mismatches:
        print(f"FAIL closed form of late claims differs from the search at windows {mismatches}")
        return 1

    print("window  issue_delay  free_within  late_claims  in_use_at_most")
    for window in range(WINDOW_MIN, args.windows + 1):
        delay = issue_delay(window)
        print(f"{window:6d}  {delay:11d}  {max(FOLD_SLACK, ISSUE_TO_FREE + delay):11d}  "
              f"{late_claims(window):11d}  {window + commit_slack(window):14d}")
    print()
    print("depth  window_limit  in_use_at_limit")
    for depth in (int(value) for value in args.depths.split(",")):
        limit = window_limit(depth)
        print(f"{depth:5d}  {limit:12d}  {limit + commit_slack(limit):15d}")
    print("PASS closed form of late claims equals the search at windows 8 to 128")
    return 0


if __name__ == "__main__":
    sys.exit(main())
