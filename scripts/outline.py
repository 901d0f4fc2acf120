#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UTILIZATION = 0.53
ASPECT = 1.5
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
LANES = 4
SRAMS = 12

# the core outline fixed at RTL freeze (Specification, Floorplan), and the die area goal
FREEZE_CORE_UM = (1723.68, 2585.52)
CORE_TOLERANCE_UM = 0.005
DIE_AREA_GOAL_UM2 = 8_676_000.0

# site width and row height of CoreSite
SITE_UM = 0.48
ROW_UM = 3.78

# seal ring, bond pads and core ring clearance outside the core, as the pad ring is built
SEAL_RING_UM = 70.0
BOND_PAD_UM = 70.0
PAD_CLEARANCE_UM = 90.0

def kit_lefs():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", kit / "sg13g2_io" / "lef" / "sg13g2_io.lef"]
    lefs += sorted((kit / "sg13g2_sram" / "lef").glob("RM_IHPSG13_*.lef"))
    return lefs


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return macros


def kind_of(master, cell_class):
    if master == "tully_lane":
        return "lane"
    if master.startswith("RM_IHPSG13_"):
        return "sram"
    normal = cell_class.upper().replace(" ", "_")
    if normal.startswith("CORE") and normal != "CORE_SPACER":
        return "cell"
    return "other"


def netlist_census(path, macros):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = instance.match(line)
        if match and (match[1] in macros or match[1] == "tully_lane"):
            counts[match[1]] = counts.get(match[1], 0) + 1
    census = {"cell": 0.0, "sram": 0.0, "cells": 0, "srams": 0, "lanes": 0}
    for master, count in counts.items():
        kind = kind_of(master, macros.get(master, {}).get("class", ""))
        if kind == "lane":
            census["lanes"] += count
        elif kind in ("cell", "sram"):
            census[kind] += count * macros[master]["width"] * macros[master]["height"]
            census[kind + "s"] += count
    return census


CENSUS_TCL = r"""
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name box} [list DIE [$block getDieArea] CORE [$block getCoreArea]] {
  puts [format "%s %.4f %.4f %.4f %.4f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set counts {}
set unplaced 0
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
  if {![$inst isPlaced]} { incr unplaced }
}
puts "UNPLACED $unplaced"
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  puts [format "MASTER %s %s %.4f %.4f %d" $name [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $count]
}
"""


def db_census(path):
    if not Path(path).is_file():
        raise RuntimeError(f"database {path} is missing")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "census.tcl"
        script.write_text(CENSUS_TCL)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                             capture_output=True, text=True, env=os.environ | {"OUTLINE_DB": str(path)}, timeout=900)
    if run.returncode != 0 or "CORE " not in run.stdout:
        raise RuntimeError(f"openroad could not read {path}: {(run.stderr or run.stdout).strip()[-300:]}")
    census = {"cell": 0.0, "sram": 0.0, "cells": 0, "srams": 0, "lanes": 0}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] in (["DIE"], ["CORE"]):
            census[words[0].lower()] = [float(value) for value in words[1:5]]
        elif words[:1] == ["UNPLACED"]:
            census["unplaced"] = int(words[1])
        elif words[:1] == ["MASTER"]:
            master, cell_class, width, height, count = words[1], words[2], float(words[3]), float(words[4]), int(words[5])
            kind = kind_of(master, cell_class)
            if kind == "lane":
                census["lanes"] += count
            elif kind in ("cell", "sram"):
                census[kind] += count * width * height
                census[kind + "s"] += count
    return census


def content(lane, chip):
    lanes = chip["lanes"]
    cells = chip["cell"] + lanes * lane["cell"]
    srams = chip["sram"] + lanes * lane["sram"]
    sram_count = chip["srams"] + lanes * lane["srams"]
    return lanes, cells, srams, sram_count


def outline(area):
    core_area = area / UTILIZATION
    width = math.sqrt(core_area / ASPECT)
    height = ASPECT * width
    grid_width = math.ceil(width / SITE_UM) * SITE_UM
    grid_height = math.ceil(ASPECT * grid_width / ROW_UM) * ROW_UM
    pad_depth = read_macros([kit_lefs()[1]])["sg13g2_IOPadIn"]["height"]
    ring = SEAL_RING_UM + BOND_PAD_UM + pad_depth + PAD_CLEARANCE_UM
    offset_x = math.ceil(ring / SITE_UM) * SITE_UM
    offset_y = math.ceil(ring / ROW_UM) * ROW_UM
    return {"width": width, "height": height, "grid_width": grid_width, "grid_height": grid_height,
            "die_width": grid_width + 2 * offset_x, "die_height": grid_height + 2 * offset_y}


def main():
    parser = argparse.ArgumentParser(description="core outline of tully_ptr: the freeze outline, the die area, and the utilization of the cell area of both levels")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", nargs=2, metavar=("LANE_V", "CHIP_V"),
                        help="synthesized netlists, areas from the kit's LEF (the default)")
    source.add_argument("--db", nargs=2, metavar=("LANE_ODB", "CHIP_ODB"), help="databases to take the areas from")
    parser.add_argument("--check", metavar="CHIP_ODB", default="build/tully_ptr/5_place.odb",
                        help="placed chip database whose core is checked")
    parser.add_argument("--check-lane", metavar="LANE_ODB", default="build/tully_lane/12_final.odb",
                        help="lane database that gives the lane's cells in the placed chip")
    args = parser.parse_args()
    failures = []

    # content of both levels
    try:
        if args.db:
            source_text = f"databases {args.db[0]} and {args.db[1]}"
            lane, chip = db_census(args.db[0]), db_census(args.db[1])
        else:
            paths = args.netlist or ["build/tully_lane/1_synth.v", "build/tully_ptr/1_synth.v"]
            source_text = f"netlists {paths[0]} and {paths[1]}"
            for path in paths:
                if not Path(path).is_file():
                    raise RuntimeError(f"netlist {path} is missing")
            macros = read_macros(kit_lefs())
            lane, chip = netlist_census(paths[0], macros), netlist_census(paths[1], macros)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        return verdict([f"cannot count the content: {error}"])
    lanes, cells, srams, sram_count = content(lane, chip)
    if lanes != LANES or sram_count != SRAMS or lane["cells"] == 0 or chip["cells"] == 0:
        failures.append(f"content: {lanes} lanes, {sram_count} SRAMs, {lane['cells']} lane cells, "
                        f"{chip['cells']} chip cells (expected {LANES} lanes and {SRAMS} SRAMs)")
    size = outline(cells + srams)

    print(f"content from the {source_text}")
    print()
    print(f"| {'item':<28} | {'count':>7} | {'area um2':>12} |")
    print(f"|{'-' * 30}|{'-' * 9}|{'-' * 14}|")
    print(f"| {'chip standard cells':<28} | {chip['cells']:>7} | {chip['cell']:>12.0f} |")
    print(f"| {'lane standard cells, each':<28} | {lane['cells']:>7} | {lane['cell']:>12.0f} |")
    print(f"| {'chip SRAMs':<28} | {chip['srams']:>7} | {chip['sram']:>12.0f} |")
    print(f"| {'lane SRAMs, each':<28} | {lane['srams']:>7} | {lane['sram']:>12.0f} |")
    print(f"| {'lanes':<28} | {lanes:>7} | {'':>12} |")
    print(f"| {'standard cells, both levels':<28} | {chip['cells'] + lanes * lane['cells']:>7} | {cells:>12.0f} |")
    print(f"| {'SRAMs, both levels':<28} | {sram_count:>7} | {srams:>12.0f} |")
    print()
    print(f"core at {100 * UTILIZATION:.0f}% and aspect {ASPECT}: {size['width']:.2f} x {size['height']:.2f} um, "
          f"on the site and row grid {size['grid_width']:.2f} x {size['grid_height']:.2f} um")
    print(f"die with the pad ring: {size['die_width']:.2f} x {size['die_height']:.2f} um")

    # placed chip against the outline
    try:
        placed_chip = db_census(args.check)
        placed_lane = db_census(args.check_lane)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"cannot check the placed core: {error}")
        return verdict(failures)
    x0, y0, x1, y1 = placed_chip["core"]
    width, height = x1 - x0, y1 - y0
    placed_lanes, placed_cells, placed_srams, placed_count = content(placed_lane, placed_chip)
    utilization = (cells + srams) / (width * height)
    layout_utilization = (placed_cells + placed_srams) / (width * height)
    aspect = height / width
    utilization_ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    aspect_ok = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
    die_width = placed_chip["die"][2] - placed_chip["die"][0]
    die_height = placed_chip["die"][3] - placed_chip["die"][1]
    freeze_ok = (abs(width - FREEZE_CORE_UM[0]) <= CORE_TOLERANCE_UM
                 and abs(height - FREEZE_CORE_UM[1]) <= CORE_TOLERANCE_UM)
    die_area = die_width * die_height
    die_ok = die_area <= DIE_AREA_GOAL_UM2

    print()
    print(f"placed chip {args.check}, lanes from {args.check_lane}")
    print()
    computed_core = f"{size['grid_width']:.2f} x {size['grid_height']:.2f}"
    computed_die = f"{size['die_width']:.2f} x {size['die_height']:.2f}"
    rows = [
        ("utilization by the netlist", f"{100 * utilization:.2f}%",
         f"{100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} point", "pass" if utilization_ok else "FAIL"),
        ("aspect ratio", f"{aspect:.4f}", f"{ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%", "pass" if aspect_ok else "FAIL"),
        ("utilization of the layout", f"{100 * layout_utilization:.2f}%", "after tree, repair and diodes", ""),
        ("core um", f"{width:.2f} x {height:.2f}",
         f"{FREEZE_CORE_UM[0]:.2f} x {FREEZE_CORE_UM[1]:.2f}", "pass" if freeze_ok else "FAIL"),
        ("die area um2", f"{die_area:.0f}", f"at most {DIE_AREA_GOAL_UM2:.0f}", "pass" if die_ok else "FAIL"),
        ("core by this netlist um", "", computed_core, ""),
        ("die by this netlist um", f"{die_width:.2f} x {die_height:.2f}", computed_die, ""),
        ("cells, both levels um2", f"{placed_cells:.0f}", f"{cells:.0f}", ""),
        ("SRAMs, both levels um2", f"{placed_srams:.0f}", f"{srams:.0f}", ""),
    ]
    print(f"| {'figure':<28} | {'layout':>22} | {'computed or target':>29} | {'result':<6} |")
    print(f"|{'-' * 30}|{'-' * 24}|{'-' * 31}|{'-' * 8}|")
    for name, placed, target, result in rows:
        print(f"| {name:<28} | {placed:>22} | {target:>29} | {result:<6} |")
    if not utilization_ok:
        failures.append(f"the netlist fills {100 * utilization:.2f}% of the core")
    if not aspect_ok:
        failures.append(f"placed aspect ratio {aspect:.4f}")
    if not freeze_ok:
        failures.append(f"core {width:.2f} x {height:.2f} um is not the freeze outline "
                        f"{FREEZE_CORE_UM[0]:.2f} x {FREEZE_CORE_UM[1]:.2f} um")
    if not die_ok:
        failures.append(f"die area {die_area:.0f} um2 over {DIE_AREA_GOAL_UM2:.0f} um2")
    if placed_lanes != LANES or placed_count != SRAMS:
        failures.append(f"placed chip has {placed_lanes} lanes and {placed_count} SRAMs")
    if placed_chip.get("unplaced"):
        print(f"note: {placed_chip['unplaced']} instances of {args.check} are not placed yet")

    return verdict(failures)


def verdict(failures):
    print()
    for failure in failures:
        print(f"miss: {failure}")
    print("OUTLINE FAIL" if failures else "OUTLINE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
