#!/usr/bin/env python3
# =============================================================================
# ir_combined.py : static drop of lane and top added per rail
# =============================================================================

import json
import re
import sys

LIMIT_PCT = 2.0


def fail(message):
    print(f"FAIL: {message}")
    print("ir_combined: FAIL")
    sys.exit(1)


def worst_drop(path, design):
    """Worst static drop of each rail, in percent, from a sign-off report."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path} could not be read: {error}")
    if report.get("top") != design:
        fail(f"{path} is a report of {report.get('top')}, not of {design}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or not ir.get("items"):
        fail(f"{path} holds no ir check with items")

    drops = {}
    for item in ir["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not match:
            fail(f"{path}: ir item {name} has no drop in percent: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        fail(f"{path}: the ir check names no drop/RAIL item (status {ir.get('status')})")
    return report.get("name"), drops


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_combined.py LANE_REPORT TOP_REPORT")
    lane_run, lane = worst_drop(sys.argv[1], "rxdec_lane")
    top_run, top = worst_drop(sys.argv[2], "rxdec_top")
    if set(lane) != set(top):
        fail(f"rails differ: lane {sorted(lane)}, top {sorted(top)}")

    print(f"ir_combined: lane run {lane_run} ({sys.argv[1]}), top run {top_run} ({sys.argv[2]})")
    print(f"  {'rail':6} {'lane %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    failures = []
    for rail in sorted(lane):
        total = lane[rail] + top[rail]
        print(f"  {rail:6} {lane[rail]:8.4f} {top[rail]:8.4f} {total:8.4f} {LIMIT_PCT:8.2f}")
        if total > LIMIT_PCT:
            failures.append(f"{rail} drops {total:.4f}% in lane and top together, limit {LIMIT_PCT}%")
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        print("ir_combined: FAIL")
        sys.exit(1)
    print("ir_combined: PASS")


if __name__ == "__main__":
    main()
