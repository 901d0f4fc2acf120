#!/usr/bin/env python3
"""Flow timing against sign-off timing on the same database, endpoint by endpoint.

usage: correlate_timing.py FLOW_ENDS_TSV SIGNOFF_STA_TSV [--count N]

FLOW_ENDS_TSV is written by flow/chip/stage_timing.tcl (reports/STAGE/ends_MODE_CORNER.tsv), SIGNOFF_STA_TSV
is the sign-off run's timing/MODE/CORNER/sta.tsv. The N worst sign-off endpoints of each kind (setup and
recovery as max, hold and removal as min) are looked up in the flow's list.
"""
import argparse
import statistics
import sys


def fail(message):
    print(f"CORRELATE FAIL: {message}")
    sys.exit(1)


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in slacks:
                fail(f"{path}:{number}: unparsed line")
            kind, pin, slack = fields
            slacks[kind][pin] = min(float(slack), slacks[kind].get(pin, float("inf")))
    return slacks


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in slacks:
                fail(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
            pin = fields[5]
            slacks[fields[1]][pin] = min(slack, slacks[fields[1]].get(pin, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--count", type=int, default=100)
    arguments = parser.parse_args()
    flow = read_flow(arguments.flow)
    signoff = read_signoff(arguments.signoff)
    print(f"{'check':6} {'ends':>5} {'worst flow':>11} {'worst sign-off':>15} {'mean diff':>10} {'max |diff|':>11}")
    for kind, label in (("max", "setup"), ("min", "hold")):
        worst = sorted(signoff[kind].items(), key=lambda item: item[1])[: arguments.count]
        if len(worst) < arguments.count:
            fail(f"sign-off lists {len(worst)} {label} endpoints, fewer than {arguments.count}")
        missing = [pin for pin, _ in worst if pin not in flow[kind]]
        if missing:
            fail(f"{len(missing)} of the {arguments.count} worst sign-off {label} endpoints are not in the flow's "
                 f"list, first {missing[0]}")
        differences = [flow[kind][pin] - slack for pin, slack in worst]
        print(f"{label:6} {len(worst):5d} {min(flow[kind][pin] for pin, _ in worst):11.4f} {worst[0][1]:15.4f} "
              f"{statistics.mean(differences):10.4f} {max(abs(value) for value in differences):11.4f}")


if __name__ == "__main__":
    main()
