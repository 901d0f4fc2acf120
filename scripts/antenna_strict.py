#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

LIMIT = 200.0
ALLOWED = 220.0
LISTED = 10


def deck_layers(deck):
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", deck, re.M)}


# each cumulative metal and via rule keeps its ratio in the property that its step names
def ratio_properties(deck):
    properties = {}
    for kind, name, ratio in re.findall(r"\{ (met|via)_name: '(\w+)',\s*ratio: \"(\w+)\"", deck):
        rules = ("Ant.b", "Ant.e") if kind == "met" else ("Ant.d", "Ant.f")
        for rule in rules:
            properties[f"{rule}_{name}"] = ratio
    return properties


def expected_categories(deck):
    names = set(re.findall(r"\.output\('([\w.]+)'", deck))
    return names | set(ratio_properties(deck))


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"the root element is {root.tag}, not report-database")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        numbers = re.findall(r"[=:]\s*([0-9.]+)\.?\s*$", category.findtext("description") or "")
        limits[name.strip("'")] = float(numbers[0].rstrip(".")) if numbers else None
    markers = []
    items = root.find("items")
    for item in items.iter("item") if items is not None else []:
        values = [value.text or "" for value in item.iter("value")]
        properties = {}
        shape = ""
        for text in values:
            match = re.match(r"\[#?([\w.]+)\]\s*\w+:\s*(\S+)", text)
            if match:
                try:
                    properties[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
            elif not shape:
                shape = text
        markers.append({"category": (item.findtext("category") or "").strip("'"),
                        "cell": item.findtext("cell") or "", "shape": shape, "properties": properties})
    return limits, markers


def where(marker):
    point = re.search(r"\(([-0-9.e]+),([-0-9.e]+)", marker["shape"])
    at = f" at ({point.group(1)}, {point.group(2)})" if point else ""
    return f"{marker['cell']}{at}"


def report(arguments):
    deck = Path(arguments.deck).read_text()
    properties = ratio_properties(deck)
    if not properties:
        print(f"no metal or via ratio steps found in {arguments.deck}")
        print("ANTENNA FAIL (deck not understood)")
        return 1
    try:
        limits, markers = read_report(arguments.report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"cannot read {arguments.report}: {error}")
        print("ANTENNA FAIL (no readable report)")
        return 1
    missing = sorted(expected_categories(deck) - set(limits))
    if missing:
        print(f"the report lacks {len(missing)} rule categories of the deck: {' '.join(missing)}")
        print("ANTENNA FAIL (incomplete report)")
        return 1

    by_category = Counter(marker["category"] for marker in markers)
    worst = {}
    margin = []
    above = []
    unread = []
    for marker in markers:
        category = marker["category"]
        ratio = marker["properties"].get(properties.get(category, ""))
        if ratio is None:
            unread.append(marker)
            continue
        worst[category] = max(worst.get(category, 0.0), ratio)
        marker["ratio"] = ratio
        # only rules against the limit of 200 may stand up to 220
        if limits.get(category) == LIMIT and ratio <= ALLOWED:
            margin.append(marker)
        else:
            above.append(marker)

    print(f"report {arguments.report}: {len(markers)} markers in {len(by_category)} of {len(limits)} rule categories")
    for category, count in sorted(by_category.items()):
        ratio = f", worst ratio {worst[category]:.1f}" if category in worst else ", ratio not given"
        print(f"  {category}: count {count}, limit {limits.get(category)}{ratio}")
    for title, group in (("not allowed", above), ("ratio not readable", unread)):
        for marker in group[:LISTED]:
            ratio = f" ratio {marker['ratio']:.1f}" if "ratio" in marker else ""
            print(f"  {title}: {marker['category']}{ratio} in {where(marker)}")
        if len(group) > LISTED:
            print(f"  {title}: {len(group) - LISTED} more")
    if margin:
        print(f"{len(margin)} markers stand between {LIMIT:.0f} and {ALLOWED:.0f}, within the allowance")
    else:
        print(f"no marker stands between {LIMIT:.0f} and {ALLOWED:.0f}")

    counts = f"{len(markers)} markers, {len(above)} not allowed, {len(unread)} unreadable, {len(margin)} between {LIMIT:.0f} and {ALLOWED:.0f}"
    if above or unread:
        print(f"ANTENNA FAIL ({counts})")
        return 1
    print(f"ANTENNA PASS ({counts})")
    return 0


# self-test layouts
def write_cases(arguments):
    import klayout.db as db

    layers = deck_layers(Path(arguments.deck).read_text())
    needed = ["activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw", "via1_drw", "metal2_drw"]
    lacking = [name for name in needed if name not in layers]
    if lacking:
        print(f"the deck defines no {' '.join(lacking)}")
        return 1
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    def case(name, plate_area, diode=None):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(name)

        def box(layer, x1, y1, x2, y2):
            top.shapes(layout.layer(*layers[layer])).insert(db.DBox(x1, y1, x2, y2))

        # one gate of 1 x 0.5 um with its poly contacted on the field
        box("activ_drw", 0, 0, 1, 2)
        box("gatpoly_drw", -0.4, 0.75, 1.3, 1.25)
        box("cont_drw", -0.33, 0.92, -0.17, 1.08)
        box("metal1_drw", -0.1 - plate_area / 2, 0, -0.1, 2)

        if diode:
            box("activ_drw", -3, -4, -2, -3)
            box("cont_drw", -2.58, -3.58, -2.42, -3.42)
        if diode == "metal1":
            box("metal1_drw", -3.1, -4.1, -0.3, 0.6)
        if diode == "metal2":
            box("metal1_drw", -3.1, -4.1, -1.9, -2.9)
            box("via1_drw", -2.6, -3.6, -2.41, -3.41)
            box("via1_drw", -2.6, 1.0, -2.41, 1.19)
            box("metal2_drw", -2.7, -3.7, -2.3, 1.3)
        layout.write(str(folder / f"{name}.gds"))

    gate_area = 0.5
    case("clean", 2.0)
    case("plate", 800 * gate_area)
    case("margin", 210 * gate_area)
    case("over", 230 * gate_area)
    case("diode", 800 * gate_area, diode="metal1")
    case("diode_metal2", 800 * gate_area, diode="metal2")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reading = commands.add_parser("report")
    reading.add_argument("report")
    reading.add_argument("--deck", required=True)
    writing = commands.add_parser("cases")
    writing.add_argument("folder")
    writing.add_argument("--deck", required=True)
    arguments = parser.parse_args()
    return report(arguments) if arguments.command == "report" else write_cases(arguments)


if __name__ == "__main__":
    sys.exit(main())
