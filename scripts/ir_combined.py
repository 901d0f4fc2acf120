#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 1.2
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no ir check ({error.__class__.__name__}: {error})")
    return items


def design(run):
    try:
        return json.loads((Path(run) / "report.json").read_text()).get("name", "no name")
    except (OSError, ValueError, AttributeError):
        return "no report"


def supply_volts(run, rail):
    path = Path(run) / "ir" / f"{rail}.log"
    try:
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", path.read_text())
        return float(match[1])
    except (OSError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: no supply voltage ({error.__class__.__name__})")


def voltages(run, rail):
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    rows = []
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                rows.append((row["Instance"].replace("\\", ""), float(row["Voltage"]),
                             float(row["X location"]), float(row["Y location"])))
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: {error.__class__.__name__}: {error}")
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def rail_drops(run, rail):
    # the sign-off item must have been judged, so that a failed solver run leaves no stale voltages behind
    items = read_report(run)
    item = items.get(f"drop/{rail}")
    if item is None or item.get("status") not in ("pass", "fail"):
        errors = [other.get("text", "") for other in items.values() if other.get("status") == "error"]
        text = item.get("text") if item else (errors[0][:200] if errors else "no such item")
        raise Unreadable(f"{run}: the ir item drop/{rail} was not measured ({text})")
    nominal = supply_volts(run, rail) if rail == "VDD" else 0.0
    return [(abs(volts - nominal), name, x, y) for name, volts, x, y in voltages(run, rail)]


def main():
    parser = argparse.ArgumentParser(description="IR drop of the lane and the chip added per rail")
    parser.add_argument("lane_run", help="signoff run folder of tully_lane")
    parser.add_argument("chip_run", help="signoff run folder of tully_ptr")
    parser.add_argument("--lane-instances", default="u_lane_*",
                        help="pattern of the lane instances in the chip run (default u_lane_*)")
    args = parser.parse_args()
    limit_mv = 10 * LIMIT_PCT * SUPPLY_V
    failures = []
    rows = []

    for rail in RAILS:
        try:
            lane_drop, lane_where, lane_x, lane_y = max(rail_drops(args.lane_run, rail))
            chip = rail_drops(args.chip_run, rail)
            at_lanes = [entry for entry in chip if fnmatch.fnmatchcase(entry[1], args.lane_instances)]
            if not at_lanes:
                raise Unreadable(f"{args.chip_run}: no instance matches {args.lane_instances} on {rail}")
            chip_drop, chip_where, _, _ = max(at_lanes)
            chip_worst = max(chip)[0]
        except Unreadable as error:
            failures.append(f"{rail}: {error}")
            rows.append((rail, None, "", None, "", None, None))
            continue
        total_mv = 1e3 * (lane_drop + chip_drop)
        rows.append((rail, 1e3 * lane_drop, f"{lane_where} ({lane_x:g}, {lane_y:g})", 1e3 * chip_drop, chip_where,
                     1e3 * chip_worst, total_mv))
        if total_mv > limit_mv:
            failures.append(f"{rail}: {total_mv:.3f} mV over {limit_mv:.1f} mV")

    def number(value, digits=3):
        return "n/a" if value is None else f"{value:.{digits}f}"

    print(f"lane run {args.lane_run} ({design(args.lane_run)}), chip run {args.chip_run} ({design(args.chip_run)}), "
          f"lanes {args.lane_instances}")
    print()
    print("| rail | lane worst mV | at | chip at lane mV | lane | chip worst mV | sum mV | sum % | limit mV | result |")
    print("|------|---------------|----|-----------------|------|---------------|--------|-------|----------|--------|")
    for rail, lane_mv, lane_where, chip_mv, chip_where, worst_mv, total_mv in rows:
        share = None if total_mv is None else total_mv / (10 * SUPPLY_V)
        result = "FAIL" if total_mv is None or total_mv > limit_mv else "pass"
        print(f"| {rail} | {number(lane_mv)} | {lane_where or 'n/a'} | {number(chip_mv)} | {chip_where or 'n/a'} | "
              f"{number(worst_mv)} | {number(total_mv)} | {number(share)} | {limit_mv:.1f} | {result} |")
    print()
    for failure in failures:
        print(f"miss: {failure}")
    print("IR FAIL" if failures else "IR PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
