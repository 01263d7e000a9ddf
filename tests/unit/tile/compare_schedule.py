#!/usr/bin/env python3
"""Compares the tiles' logged lane and multiplier issues with the schedule replay of the same pixel starts."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import schedule  # noqa: E402

LANE = {0: "circ_vec", 1: "hyp_vec", 2: "circ_rot", 3: "hyp_rot", 4: "recip"}
MULT = {0: "forward_b", 1: "forward_c", 2: "z", 3: "w", 4: "accumulate", 5: "accumulate", 6: "accumulate"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--bands", type=int, required=True)
    parser.add_argument("--starts", type=int, nargs="+", required=True)
    args = parser.parse_args()

    replayed = defaultdict(list)
    issue = schedule.Schedule.issue

    def logged_issue(self, cycle, resource, tile, operation):
        if resource in ("lane", "mult"):
            replayed[(resource, tile)].append((cycle,) + tuple(operation))
        return issue(self, cycle, resource, tile, operation)

    schedule.Schedule.issue = logged_issue
    replay = schedule.Schedule(args.bands).run(args.starts)
    if replay.violations:
        print("schedule replay reports %d violations" % len(replay.violations))
        return 1

    logged = defaultdict(list)
    with open(args.log) as f:
        for line in f:
            resource, tile, cycle, op, ctx, row, slot = line.split()
            tile, cycle, op, ctx, row, slot = map(int, (tile, cycle, op, ctx, row, slot))
            pixel = max(q for q, start in enumerate(args.starts) if q % 3 == ctx and start <= cycle)
            if resource == "lane":
                logged[(resource, tile)].append((cycle, LANE[op], pixel, row, tile + 8 * slot))
            else:
                column = op - 4 if op >= 4 else row if op in (2, 3) else tile + 8 * slot
                logged[(resource, tile)].append((cycle, MULT[op], pixel, row, column))

    failures = 0
    units = sorted(set(replayed) | set(logged))
    for unit in units:
        expected = replayed[unit]
        seen = logged[unit]
        if expected == seen:
            continue
        failures += 1
        for n, (a, b) in enumerate(zip(expected, seen)):
            if a != b:
                print("%s of tile %d, operation %d: replay %s, tile %s" % (unit[0], unit[1], n, a, b))
                break
        else:
            print("%s of tile %d: replay has %d operations, tile %d" % (unit[0], unit[1], len(expected), len(seen)))
    operations = sum(len(v) for v in logged.values())
    if failures or operations == 0:
        print("FAIL %d of %d units differ from the schedule replay" % (failures, len(units)))
        return 1
    print("PASS %d operations on %d units issue in the cycles of the schedule replay" % (operations, len(units)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
