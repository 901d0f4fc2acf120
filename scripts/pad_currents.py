#!/usr/bin/env python3
import argparse
import json
import os
import sys
from pathlib import Path

LANES = 4
CORE_V = 1.2
IO_V = 3.3

# rail, supply pad cell, the pad cell's pin that carries the rail
RAILS = (
    ("VDD", "sg13g2_IOPadVdd", "vdd"),
    ("VSS", "sg13g2_IOPadVss", "vss"),
    ("IOVDD", "sg13g2_IOPadIOVdd", "iovdd"),
    ("IOVSS", "sg13g2_IOPadIOVss", "iovss"),
)


class Unreadable(Exception):
    pass


def kit_file(*parts):
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / Path(*parts)


def current_densities(tech_lef):
    densities = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
            densities[layer] = float(words[2])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return densities


def pin_shapes(io_lef, cell, pin):
    shapes = []
    width = None
    inside = in_pin = False
    layer = None
    for line in Path(io_lef).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", cell]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            width = float(words[1])
        elif inside and words[:2] == ["PIN", pin]:
            in_pin = True
        elif in_pin and words[:2] == ["END", pin]:
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
        elif inside and words[:2] == ["END", cell]:
            break
    return width, shapes


# the IO library's datasheets and Liberty give no DC rating for the supply pads, so the limit is taken from
# the IO LEF's pin geometry at the technology LEF's DCCURRENTDENSITY (mA per um), as the lower of the
# bond-side entry and the ring rail that leaves the cell on both sides
def pad_limit_ma(cell, pin, densities, io_lef):
    width, shapes = pin_shapes(io_lef, cell, pin)
    if not shapes or width is None:
        raise Unreadable(f"{io_lef} has no pin {pin} in {cell}")
    entry = sum((x1 - x0) * densities[layer] for layer, x0, y0, x1, y1 in shapes if y0 == 0.0)
    ring = 2 * sum((y1 - y0) * densities[layer] for layer, x0, y0, x1, y1 in shapes
                   if x0 == 0.0 and x1 == width and y0 > 0.0)
    if entry <= 0 or ring <= 0:
        raise Unreadable(f"{cell} pin {pin} has no bond-side port or no ring rail")
    return min(entry, ring), entry, ring


def supply_pads(bonding):
    counts = {}
    pads = 0
    try:
        lines = Path(bonding).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"bonding list {bonding}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "pin":
            continue
        if len(words) != 8 or not words[0].isdigit():
            raise Unreadable(f"bonding list {bonding}: unreadable row '{line.strip()}'")
        pads += 1
        counts[words[6]] = counts.get(words[6], 0) + 1
    return pads, counts


def power_figures(run):
    path = Path(run) / "report.json"
    try:
        check = json.loads(path.read_text())["checks"]["power"]
        items = {item["name"]: item for item in check["items"]}
        figures = {name: float(entry["value"]) for name, entry in check["figures"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no power check ({error.__class__.__name__}: {error})")
    total = items.get("total")
    if total is None or total.get("status") != "pass" or "power_mw" not in figures:
        raise Unreadable(f"{path}: the workload's power was not measured ({total and total.get('text')})")
    return figures, total["text"]


def main():
    parser = argparse.ArgumentParser(description="current of each supply pad at the workload's power")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--chip-run", help="signoff run folder of tully_ptr with its power check")
    source.add_argument("--lane-run", help="signoff run folder of tully_lane, taken four times")
    parser.add_argument("--chip-mw", type=float, help="estimate of the chip level's own core power, with --lane-run")
    parser.add_argument("--pad-mw", type=float, help="estimate of the pads' power on the I/O supply, with --lane-run")
    parser.add_argument("--bonding", default="build/tully_ptr/reports/bonding.txt")
    args = parser.parse_args()
    failures = []

    # workload power on the core and the pad ring
    core_mw = io_mw = None
    try:
        if args.chip_run:
            figures, text = power_figures(args.chip_run)
            # Liberty gives a pad one figure for both of its supplies, so all pad power goes on the I/O rails
            core_mw = figures["power_mw"] - figures.get("pad_power_mw", 0.0)
            io_mw = figures.get("pad_power_mw")
            print(f"power measured in {args.chip_run}: {text}")
            print(f"core {core_mw:.3f} mW (total less pads), pads {io_mw if io_mw is None else f'{io_mw:.3f}'} mW")
        else:
            figures, text = power_figures(args.lane_run)
            print(f"power measured in {args.lane_run}: {text}")
            if args.chip_mw is None:
                failures.append("no chip-level estimate (--chip-mw) to add to the lanes")
            else:
                core_mw = LANES * figures["power_mw"] + args.chip_mw
                print(f"core {core_mw:.3f} mW = {LANES} x {figures['power_mw']:.3f} mW measured lane "
                      f"+ {args.chip_mw:.3f} mW chip level, an estimate given by --chip-mw")
            if args.pad_mw is None:
                failures.append("no pad power estimate (--pad-mw) for the I/O rails")
            else:
                io_mw = args.pad_mw
                print(f"pads {io_mw:.3f} mW, an estimate given by --pad-mw")
    except Unreadable as error:
        failures.append(str(error))

    # supply pads and their limits
    counts = {}
    try:
        pads, counts = supply_pads(args.bonding)
        print(f"bonding list {args.bonding}: {pads} pads")
    except Unreadable as error:
        failures.append(str(error))
    densities = current_densities(kit_file("sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    io_lef = kit_file("sg13g2_io", "lef", "sg13g2_io.lef")

    print()
    print("| rail | pad cell | pads | power mW | volts | current mA | per pad mA | limit mA | use % | result |")
    print("|------|----------|------|----------|-------|------------|------------|----------|-------|--------|")
    for rail, cell, pin in RAILS:
        volts = CORE_V if rail in ("VDD", "VSS") else IO_V
        power = core_mw if rail in ("VDD", "VSS") else io_mw
        count = counts.get(cell, 0)
        try:
            limit, _, _ = pad_limit_ma(cell, pin, densities, io_lef)
        except (Unreadable, KeyError, OSError) as error:
            failures.append(f"{rail}: no limit for {cell} ({error})")
            limit = None
        if power is None or limit is None or count == 0:
            if count == 0 and counts:
                failures.append(f"{rail}: no {cell} in the bonding list")
            print(f"| {rail} | {cell} | {count} | n/a | {volts} | n/a | n/a | "
                  f"{'n/a' if limit is None else f'{limit:.0f}'} | n/a | FAIL |")
            continue
        current = power / volts
        per_pad = current / count
        fine = per_pad <= limit
        if not fine:
            failures.append(f"{rail}: {per_pad:.2f} mA per pad over {limit:.0f} mA")
        print(f"| {rail} | {cell} | {count} | {power:.3f} | {volts} | {current:.3f} | {per_pad:.3f} | {limit:.0f} | "
              f"{100 * per_pad / limit:.2f} | {'pass' if fine else 'FAIL'} |")

    print()
    for failure in failures:
        print(f"miss: {failure}")
    print("PADS FAIL" if failures else "PADS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
