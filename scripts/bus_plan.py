#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPEF_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SESSION_TIMEOUT = 900


def shown(path):
    path = Path(path)
    try:
        return str(path.absolute().relative_to(ROOT))
    except ValueError:
        return str(path)


def session(corner, database, parasitics, bus_list, work):
    facts = work / f"facts_{corner}.tsv"
    log = work / f"{corner}.log"
    facts.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "BUS_DATABASE": str(database),
        "BUS_LIST": str(bus_list),
        "BUS_CORNER": corner,
        "BUS_SPEF": str(Path(parasitics) / f"{SPEF_NAMES[corner]}.spef"),
        "BUS_LANE_VIEWS": str(ROOT / "build/tully_lane/views"),
        "BUS_SDC": str(ROOT / "flow/chip/tully_ptr.sdc"),
        "BUS_FACTS": str(facts),
    })
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/bus_plan.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return [f"the {corner} session did not finish in {SESSION_TIMEOUT} s, see {log}"], []
    lines = [line.rstrip("\n").split("\t") for line in open(facts)] if facts.exists() else []
    failures = [f"{row[1]}" for row in lines if row[0] == "fail"]
    if status != 0 and not failures:
        failures.append(f"the {corner} session stopped with exit {status}, see {log}")
    if not failures and (not lines or lines[-1] != ["end"]):
        failures.append(f"the facts of the {corner} session end before their last line, see {log}")
    return failures, lines


def run_sessions(database, parasitics, bus_list, work):
    work.mkdir(parents=True, exist_ok=True)
    if shutil.which("openroad") is None:
        return ["openroad is not on PATH"], {}
    missing = [name for name in ("FLOW_HOME", "PDK_ROOT") if not os.environ.get(name)]
    if missing:
        return [f"{' and '.join(missing)} not set"], {}

    # the two corners run side by side, one thread each
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {corner: pool.submit(session, corner, database, parasitics, bus_list, work) for corner in SPEF_NAMES}
        results = {corner: job.result() for corner, job in jobs.items()}
    failures = []
    for corner, (messages, _) in results.items():
        failures += [message for message in messages if message not in failures]
    return failures, {corner: lines for corner, (_, lines) in results.items()}


# facts of every bus, by kind
SECTIONS = ("bus", "from", "to", "station", "driver", "receiver", "bit", "layer", "vias", "runs", "repeaters", "logics",
            "setup", "hold")


def collect(facts):
    buses = {}
    order = []
    unparsed = []
    for corner, lines in facts.items():
        for row in lines:
            if row[0] in ("end", "fail", "stopped"):
                continue
            if row[0] not in SECTIONS or len(row) < 3:
                unparsed.append(f"unparsed line in the {corner} facts: {' '.join(row)}")
                continue
            name = row[1]
            if row[0] == "bus" and name not in buses:
                order.append(name)
            bus = buses.setdefault(name, {})
            if row[0] in ("setup", "hold") or corner == "slow":
                bus.setdefault(row[0], []).append(row[2:])
    return order, buses, unparsed


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def runs(values):
    values = sorted(set(values))
    groups = []
    for value in values:
        if groups and value == groups[-1][1] + 1:
            groups[-1][1] = value
        else:
            groups.append([value, value])
    return [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(groups)]


# signal names folded into ranges, hit_time[23:0] for hit_time[0] to hit_time[23]
def fold(names):
    bases = {}
    for name in names:
        match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", name)
        indices = tuple(int(value) for value in re.findall(r"\[(\d+)\]", match.group(2)))
        bases.setdefault((match.group(1), len(indices)), set()).add(indices)
    folded = []
    for (base, depth) in sorted(bases, key=lambda key: natural(key[0])):
        indices = bases[(base, depth)]
        if depth == 0:
            folded.append(base)
        elif depth == 1:
            folded += [f"{base}[{part}]" for part in runs(index[0] for index in indices)]
        else:
            outer = sorted({index[0] for index in indices})
            inner = sorted({index[1:] for index in indices})
            if depth == 2 and len(indices) == len(outer) * len(inner):
                for high in runs(outer):
                    folded += [f"{base}[{high}][{low}]" for low in runs(index[0] for index in inner)]
            else:
                folded += [f"{base}" + "".join(f"[{value}]" for value in index) for index in sorted(indices)]
    return folded


def end_text(label, pins):
    instances = sorted({pin.rsplit("/", 1)[0] for pin, _, _ in pins})
    kinds = {kind for _, _, kind in pins}
    pin_names = sorted({pin.rsplit("/", 1)[1] for pin, _, _ in pins})
    if kinds == {"register"}:
        unit = os.path.commonprefix(instances).split(".")[0]
        signals = [re.sub(r"\$.*$", "", instance)[len(unit) + 1:] for instance in instances]
        noun = "register" if len(instances) == 1 else "registers"
        names = ", ".join(f"``{name}``" for name in fold(signals))
        return f"{label} (``{unit}``), {len(instances)} {noun} {names}, pin {', '.join(pin_names)}"
    if len(instances) == 1 and kinds <= {"block"}:
        names = ", ".join(f"``{name}``" for name in fold(pin_names))
        return f"{label} (``{instances[0]}``), {len(pins)} pins {names}"
    raise ValueError(f"an end of mixed kinds {sorted(kinds)}")


def length(value):
    return f"{value:,.0f} um"


def slack(row, corner):
    value, endpoint, _, count = row
    return f"{float(value):+.3f} ns at ``{endpoint}``, the worst of {int(count):,} endpoints ({corner} corner)"


def cells(row):
    total, pairs = int(row[0]), row[1:]
    if total == 0:
        return "none"
    counts = sorted(zip(pairs[0::2], (int(count) for count in pairs[1::2])), key=lambda item: (-item[1], item[0]))
    return f"{total} ({', '.join(f'{count} ``{master}``' for master, count in counts)})"


def bit_name(pin):
    instance, name = pin.rsplit("/", 1)
    return re.sub(r"\$.*$", "", instance).split(".", 1)[-1] if "$" in instance else name


def table(name, bus, header):
    failures = [f"bus {name}: no {section} section in the facts" for section in SECTIONS if not bus.get(section)]
    if failures:
        return failures, None
    try:
        return table_text(name, bus, header)
    except (ValueError, IndexError) as error:
        return [f"bus {name}: the facts cannot be read ({error})"], None


def table_text(name, bus, header):
    drivers = bus["driver"]
    bits = {row[0]: (float(row[1]), row[2]) for row in bus["bit"]}
    layers = {row[0]: float(row[1]) for row in bus["layer"]}
    vias = int(bus["vias"][0][0])
    hops, longest_run = int(bus["runs"][0][0]), float(bus["runs"][0][1])
    timed = {side: int(bus[side][0][3]) for side in ("setup", "hold")}

    # counts that cannot be zero on a routed bus
    failures = []
    if set(bits) != {row[0] for row in drivers}:
        failures.append(f"bus {name}: {len(bits)} routed bits for {len(drivers)} driving pins")
    failures += [f"bus {name}: bit {pin} has no routed length" for pin, (value, _) in bits.items() if value <= 0]
    if sum(layers.values()) <= 0 or vias == 0 or hops == 0 or longest_run <= 0:
        failures.append(f"bus {name}: no routed wire, via or run between repeaters")
    failures += [f"bus {name}: no {side} endpoint" for side, count in timed.items() if count == 0]
    if failures:
        return failures, None

    shortest = min(bits.items(), key=lambda item: item[1][0])
    longest = max(bits.items(), key=lambda item: item[1][0])
    mean = sum(value for value, _ in bits.values()) / len(bits)
    stations = [f"{text}, {'cycle ' + cycle if cycle else 'outside the latency count'}" for cycle, text in bus["station"]]
    layer_text = ", ".join(f"{layer} {length(value)}" for layer, value in sorted(layers.items()))
    repeaters = cells(bus["repeaters"][0])
    rows = [
        ("Width", f"{len(drivers)} bits"),
        ("Driving end", end_text(bus["from"][0][0], drivers)),
        ("Receiving end", end_text(bus["to"][0][0], bus["receiver"])),
        ("Stations", stations),
        ("Layers", f"{layer_text}, {length(sum(layers.values()))} in all, {vias:,} vias"),
        ("Repeaters", f"{repeaters}, longest run between cells {length(longest_run)}"),
        ("Logic cells", cells(bus["logics"][0])),
        ("Routed length", f"shortest bit {length(shortest[1][0])} (``{bit_name(shortest[0])}``), mean {length(mean)}, "
                          f"longest {length(longest[1][0])} (``{bit_name(longest[0])}`` to ``{longest[1][1]}``)"),
        ("Worst setup slack", slack(bus["setup"][0], "slow")),
        ("Worst hold slack", slack(bus["hold"][0], "fast")),
    ]
    lines = [header, "", f".. list-table:: {bus['bus'][0][0]}", "   :widths: 22 78", "   :stub-columns: 1", ""]
    for label, value in rows:
        lines.append(f"   * - {label}")
        if isinstance(value, list):
            lines.append(f"     - * {value[0]}")
            lines += [f"       * {item}" for item in value[1:]]
        else:
            lines.append(f"     - {value}")
    return [], "\n".join(lines) + "\n"


def tables(facts, header):
    order, buses, failures = collect(facts)
    written = {}
    if not order:
        failures.append("no bus in the facts")
    for name in order:
        problems, text = table(name, buses[name], header)
        failures += problems
        if text:
            written[name] = text
    return failures, written


def plan(database, parasitics, bus_list, work, run_name):
    failures, facts = run_sessions(database, parasitics, bus_list, work)
    if failures:
        return failures, {}, facts
    header = (f".. generated by scripts/bus_plan.py (scripts/bus_plan.tcl) in run {run_name} from {shown(database)} "
              f"and the SPEF files in {shown(parasitics)}")
    failures, written = tables(facts, header)
    return failures, written, facts


def report(failures):
    for message in failures:
        print(f"FAIL bus plan: {message}")


# self-test
# the good list must pass, and each bad input must end in FAIL with its own message
HIT_BUS = r"""bus hit_a_lane_0 {
  title {Corrected-hit bus A to lane 0}
  from {{calibration unit A} {^u_cal_a\.hit_(valid\[0\]|any|strip|time|charge|scale|ghost)[\[$]} {^Q$}}
  to {{lane 0} {^u_lane_0$} {^hit_a_}}
  width 60
  logic 0
  stations {2 {bus launch register} 3 {lane input register}}
}
"""
RESULT_BUS = r"""bus result_lane_0 {
  title {Result bus of lane 0}
  from {{lane 0} {^u_lane_0$} {^res_(?!data\[24\])}}
  to {{cluster unit} {^u_cluster\.in_(valid|data|ghost)\[0\]} {^D$}}
  width 56
  logic 0
  stations {9 {lane result register} 10 {cluster unit input register}}
}
"""
CASES = {
    "misspelled_driver": (HIT_BUS.replace("|time|", "|tiem|"), None,
                          "receiving pin u_lane_0/hit_a_time[0] is not reached from a driving pin"),
    "misspelled_receiver": (HIT_BUS.replace("{^hit_a_}", "{^hti_a_}"), None,
                            "bus hit_a_lane_0: no receiving pin matches"),
    "wrong_width": (RESULT_BUS.replace("width 56", "width 57"), None, "56 driving pins where the list gives 57"),
    "other_lane_receivers": (RESULT_BUS.replace("\\[0\\]} {^D$}", "\\[[01]\\]} {^D$}"), None,
                             "receiving pin u_cluster.in_"),
    "unrouted_database": (HIT_BUS, "build/tully_ptr/7_global_route.odb", "has no routed wire"),
}


def selftest(database, parasitics, bus_list, work):
    passed = 0
    failed = 0

    print("== good: the bus list on the final database")
    failures, written, facts = plan(database, parasitics, bus_list, work / "good", "selftest")
    if failures or not written:
        report(failures)
        print("== good: FAIL, the good inputs do not pass")
        failed += 1
    else:
        print(f"== good: pass, {len(written)} tables")
        passed += 1

        # a missing report section must fail, not print a table without it
        print("== missing_section: the fast session's hold lines removed")
        trimmed = {corner: [row for row in lines if row[0] != "hold"] for corner, lines in facts.items()}
        problems, _ = tables(trimmed, "")
        if any("no hold section" in message for message in problems):
            print(f"FAIL bus plan: {problems[0]}")
            print("== missing_section: pass")
            passed += 1
        else:
            print("== missing_section: FAIL, the missing hold section went through")
            failed += 1

    for case, (text, case_database, expected) in CASES.items():
        print(f"== {case}: expects FAIL ... {expected}")
        case_work = work / case
        case_work.mkdir(parents=True, exist_ok=True)
        case_list = case_work / "bus_list.tcl"
        case_list.write_text(text)
        if case_database is not None:
            case_database = ROOT / case_database
            if not case_database.exists():
                print(f"== {case}: FAIL, {shown(case_database)} is missing")
                failed += 1
                continue
        failures, written, _ = plan(case_database or database, parasitics, case_list, case_work, "selftest")
        hits = [message for message in failures if expected in message]
        if hits and not written:
            print(f"FAIL bus plan: {hits[0]}")
            print(f"== {case}: pass")
            passed += 1
        else:
            report(failures)
            print(f"== {case}: FAIL, the run did not end in the expected FAIL")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    print(f"bus plan self-test: {'PASS' if failed == 0 else 'FAIL'}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="tables of the long buses from a routed database and sign-off SPEF")
    parser.add_argument("--database", type=Path, default=ROOT / "build/tully_ptr/9_final.odb")
    parser.add_argument("--parasitics", type=Path, default=ROOT / "build/signoff/ptr/parasitics",
                        help="folder with slow_1p08V_125C.spef and fast_1p32V_m40C.spef")
    parser.add_argument("--list", type=Path, default=ROOT / "scripts/bus_list.tcl")
    parser.add_argument("--out", type=Path, default=ROOT / "build/bus_plan")
    parser.add_argument("--run", help="run name written into every table")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    database, parasitics, bus_list, out = (path.absolute() for path in (args.database, args.parasitics, args.list,
                                                                         args.out))

    if args.selftest:
        return 0 if selftest(database, parasitics, bus_list, out / "selftest") else 1

    if not args.run:
        parser.error("--run names the run in the tables")
    failures, written, _ = plan(database, parasitics, bus_list, out, args.run)
    if failures:
        report(failures)
        print(f"bus plan: FAIL, {len(failures)} {'problem' if len(failures) == 1 else 'problems'}, no table written")
        return 1
    for old in out.glob("*.rst"):
        old.unlink()
    for name, text in written.items():
        (out / f"{name}.rst").write_text(text)
    print(f"bus plan: PASS, {len(written)} tables in {shown(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
