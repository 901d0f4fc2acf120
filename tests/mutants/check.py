#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field

import netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "mutants")
BUILD = os.path.join(ROOT, "build", "mutant_check")
SLANG = "read_slang -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions"


@dataclass
class Unit:
    name: str
    module: str
    rtl: list
    models: list = field(default_factory=list)
    # outputs of the models' black boxes that the two copies share
    shared: list = field(default_factory=list)
    # registers left out of the equal-state part of the invariant
    unequal: list = field(default_factory=list)
    # the environment, held in every cycle
    assumed: dict = field(default_factory=dict)
    # outputs compared only while another output is high
    qualified: dict = field(default_factory=dict)
    search_cycles: int = 8
    seconds: int = 300
    # an environment bound that the proof takes as given and another check proves
    premise: str = ""

    @property
    def top(self):
        return f"{self.name}_pair"


@dataclass
class Part:
    unit: str
    file: str
    line: int
    old: str
    new: str
    label: str = ""


@dataclass
class Mutant:
    number: int
    parts: list
    # a selftest case that is not in the sign-off command's mutant list
    name: str = ""

    @property
    def title(self):
        return self.name or str(self.number)


UNITS = {unit.name: unit for unit in [
    Unit(
        "calibrate", "calibrate", ["calibrate.sv", "cal_ram.sv"], models=["models.sv"],
        shared=["u_ram.u_macro.u_word.word"], unequal=[r"hit_[01]_strip"], search_cycles=6, seconds=120),
    Unit("horizon", "lane_horizon", ["lane_horizon.sv"], unequal=[r"idle"], search_cycles=8, seconds=60),
    Unit(
        "lane", "tully_lane",
        ["tully_lane.sv", "lane_pointers.sv", "lane_horizon.sv", "lane_retire.sv", "queue_ram.sv", "clock_gate.sv"],
        models=["models.sv"], shared=["u_queue_a.u_macro.u_word.word", "u_queue_b.u_macro.u_word.word"],
        unequal=[r"u_queue_b\.u_macro\.(B_DOUT|fresh|settled)", r"u_queue_b\.read_data",
                 r"stage6_(pair_head|retire_head|head_diff|head_time_a|head_charge)",
                 r"stage7_(diff|time_a|charge)", r"stage8_(product_sum|product_carry|low_carry|time|charge)",
                 r"res_data"],
        assumed={"scan_en": 0}, qualified={"res_data": "res_valid"}, search_cycles=14, seconds=300),
    Unit(
        "cluster", "cluster_unit", ["cluster_unit.sv", "clock_gate.sv"], models=["hold_line_shape.sv"],
        unequal=[r"tick_count", r"g_entry\[\d+\]\.opened", r"in_(data|ghost).*",
                 r"limit_(rest|quot|ghost|clamp|value).*", r"(head|after)_time",
                 r"head_(strip|charge|position|limit)", r"strip_(below|above)", r"has_(below|above)",
                 r"window_(low|high|same)"],
        assumed={"scan_en": 0, "u_invariant.within_line": 1}, search_cycles=3, seconds=600,
        premise="at most 32 entries in the gold hold line, which line_bound.py proves of the chip"),
]}

SURVIVORS = [
    Mutant(25, [Part(
        "cluster", "cluster_unit.sv", 241,
        "                        || (|limit_valid[2]) || (count != '0) || q_valid || r_valid\n",
        "                        || (|{limit_valid[2][1], 1'b1}) || (count != '0) || q_valid || r_valid\n")]),
    Mutant(94, [Part(
        "calibrate", "calibrate.sv", 77,
        "    if (hit_take) begin\n"
        "      hit_0_strip <= fifo_word[45:40];\n",
        "    hit_0_strip <= fifo_word[45:40];\n"
        "    if (hit_take) begin\n")]),
    Mutant(99, [Part(
        "horizon", "lane_horizon.sv", 42,
        "    end else if (seen) begin\n"
        "      latest_valid <= 1'b1;\n"
        "      idle <= '0;\n"
        "    end else if (idle == 12'd4095) begin\n"
        "      latest_valid <= 1'b0;\n"
        "    end else begin\n"
        "      idle <= idle + 12'd1;\n",
        "    end else if (seen) begin\n"
        "      latest_valid <= 1'b1;\n"
        "      idle <= 12'h010;\n"
        "    end else if (idle == 12'd4095) begin\n"
        "      latest_valid <= 1'b0;\n"
        "      idle <= idle ^ 12'h010;\n"
        "    end else begin\n"
        "      idle <= (idle + 12'd1) ^ 12'h010;\n")]),
    # the lane's result data differs while res_valid is low, so the second part shows that the cluster
    # unit takes a lane's result data only with its res_valid
    Mutant(105, [
        Part("lane", "tully_lane.sv", 322,
             "  assign read_b = head_read_b || next_read_b || retire_b_read;\n",
             "  assign read_b = 1'b1 || retire_b_read;\n", "lane"),
        Part("cluster", "cluster_unit.sv", 282,
             "      in_data[l] <= res_data[48 * l +: 48];\n",
             "      in_data[l] <= res_valid[l] ? res_data[48 * l +: 48] : '0;\n", "result data")]),
]

# mutants that the bench catches, one for each unit's proof, and a read bit stuck at 0
CAUGHT = [
    Mutant(2, [Part(
        "calibrate", "calibrate.sv", 117,
        "  always_ff @(posedge clk or negedge rst_n) begin\n"
        "    if (!rst_n) begin\n"
        "      hit_valid <= 4'd0;\n"
        "      hit_any <= 1'b0;\n"
        "    end else begin\n"
        "      hit_valid <= {4{hit_1_valid}} & (4'd1 << hit_1_strip[5:4]);\n"
        "      hit_any <= hit_1_valid;\n",
        "  always_ff @(posedge clk or negedge rst_n) begin\n"
        "    if (!rst_n) begin\n"
        "      hit_valid <= 4'd0;\n"
        "      hit_any <= 1'b1;\n"
        "    end else begin\n"
        "      hit_valid <= {4{hit_1_valid}} & (4'd1 << hit_1_strip[5:4]);\n"
        "      hit_any <= !hit_1_valid;\n")]),
    Mutant(90, [Part(
        "lane", "tully_lane.sv", 322,
        "  assign read_b = head_read_b || next_read_b || retire_b_read;\n",
        "  assign read_b = !(head_read_b || next_read_b || retire_b_read);\n")]),
    Mutant(98, [Part(
        "horizon", "lane_horizon.sv", 52,
        "  assign load = !empty && seen && (!latest_valid || advance);\n",
        "  assign load = !empty && seen && (!latest_valid || 1'b1);\n")]),
    Mutant(102, [Part(
        "cluster", "cluster_unit.sv", 401,
        "      assign open_here[i] = limit_valid[2][open_slot] && (open_target[p][Bits-1:1] == (Bits-1)'(i / 2));\n",
        "      assign open_here[i] = 1'b1 && (open_target[p][Bits-1:1] == (Bits-1)'(i / 2));\n")]),
    # only a free read word can tell this one from the gold unit
    Mutant(0, [Part(
        "calibrate", "calibrate.sv", 99,
        "    record <= ram_rdata;\n",
        "    record <= ram_rdata & ~64'd1;\n")], name="read_bit"),
]


class CheckError(Exception):
    pass


def relative(path):
    return os.path.relpath(path, ROOT)


def mutate(part, unit, folder, origin):
    with open(os.path.join(ROOT, "rtl", part.file)) as handle:
        text = handle.read()
    count = text.count(part.old)
    if count != 1:
        raise CheckError(f"rtl/{part.file}: the lines to change occur {count} times, not once")
    first = text[:text.index(part.old)].count("\n") + 1
    if not first <= part.line < first + part.old.count("\n"):
        raise CheckError(f"rtl/{part.file}: the lines to change start at line {first} and miss line {part.line}")
    text = text.replace(part.old, part.new)
    header = f"module {unit.module} ("
    if text.count(header) != 1:
        raise CheckError(f"rtl/{part.file}: '{header}' does not occur once")
    text = text.replace(header, f"module {unit.module}_mutant (")
    target = os.path.join(folder, "mutant.sv")
    with open(target, "w") as handle:
        handle.write(f"// generated by tests/mutants/check.py from rtl/{part.file} for {origin}\n")
        handle.write(text)
    return target


PORT = re.compile(r"\s*(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+),?")


def ports(unit):
    with open(os.path.join(ROOT, "rtl", unit.rtl[0])) as handle:
        text = handle.read()
    start = text.index(f"module {unit.module} (")
    found = []
    for line in text[start:text.index(");", start)].splitlines()[1:]:
        match = PORT.fullmatch(line)
        if match:
            found.append(match.groups())
        elif line.strip():
            raise CheckError(f"rtl/{unit.rtl[0]}: no port in '{line.strip()}'")
    return found


def shell(unit, folder):
    declared = [(direction, f"logic {width} " if width else "logic ", name) for direction, width, name in ports(unit)]
    outputs = [(kind, name) for direction, kind, name in declared if direction == "output"]
    plain = [name for _, name in outputs if name not in unit.qualified]
    compared = [f"{{{', '.join(f'{side}_{name}' for name in plain)}}}" for side in ("gold", "mutant")]
    terms = [f"{compared[0]} == {compared[1]}"]
    terms += [f"(!gold_{valid} || gold_{name} == mutant_{name})" for name, valid in unit.qualified.items()]

    lines = [f"// generated by tests/mutants/check.py from rtl/{unit.rtl[0]}", f"module {unit.top} ("]
    lines += [f"  input  {kind}{name}," for direction, kind, name in declared if direction == "input"]
    lines += ["  output logic good,", "  output logic outputs_equal", ");", ""]
    lines += [f"  {kind}{side}_{name};" for side in ("gold", "mutant") for kind, name in outputs]
    lines += ["  logic held;", ""]
    for side, module in (("gold", unit.module), ("mutant", f"{unit.module}_mutant")):
        connections = [f"    .{name} ({side}_{name})" for _, name in outputs]
        lines += [f"  {module} u_{side} (", "    .*,", ",\n".join(connections), "  );", ""]
    lines += [f"  {unit.name}_invariant u_invariant (.*);", ""]
    lines += [f"  assign outputs_equal = {' && '.join(terms)};", "  assign good = outputs_equal && held;", "",
              "endmodule"]
    target = os.path.join(folder, f"{unit.top}.sv")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return target


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("# generated by tests/mutants/check.py\n")
        handle.write("\n".join(lines) + "\n")


def yosys(folder, name, lines, seconds):
    script = os.path.join(folder, name + ".ys")
    log = os.path.join(folder, name + ".log")
    write(script, lines)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"time-out after {seconds} s ({relative(log)})")
    if result.returncode != 0:
        errors = [line.strip() for line in open(log) if line.startswith("ERROR")] if os.path.exists(log) else []
        raise CheckError(f"{errors[-1] if errors else f'yosys stopped with status {result.returncode}'} "
                         f"({relative(log)})")
    return open(log).read()


def prepare(unit, folder, mutated):
    sources = [os.path.join(ROOT, "rtl", name) for name in unit.rtl]
    sources += [os.path.join(HERE, name) for name in unit.models]
    sources += [mutated, os.path.join(HERE, f"{unit.name}_invariant.sv"), shell(unit, folder)]
    flatten(folder, unit.top, sources)


def flatten(folder, top, sources):
    missing = [relative(source) for source in sources if not os.path.exists(source)]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    lines = [f"read_verilog -lib {os.path.join(HERE, 'cells.v')}",
             f"{SLANG} --top {top} {' '.join(sources)}",
             f"hierarchy -top {top}",
             "proc", "memory -nomap", "memory_map", "flatten", "opt_clean",
             f"write_json {os.path.join(folder, 'prepared.json')}"]
    yosys(folder, "prepare", lines, 300)


def pair(unit, folder):
    design = netlist.Pair(os.path.join(folder, "prepared.json"), unit.top)
    kinds, outputs = design.cut_boxes()
    for name in unit.shared:
        if f"u_gold.{name}" not in outputs or f"u_mutant.{name}" not in outputs:
            raise CheckError(f"no black box output {name} in both copies")
        design.share(f"u_gold.{name}", f"u_mutant.{name}")
    undefined = design.free_undefined()
    gates = design.ungate()
    flops = design.synchronise()
    paired, alone = design.pairs("u_gold", "u_mutant",
                                 lambda path: any(re.fullmatch(pattern, path) for pattern in unit.unequal))
    every = {gold: mutant for gold, (mutant, _) in paired.items()}
    equal = {gold: mutant for gold, (mutant, unequal) in paired.items() if not unequal}
    design.write(os.path.join(folder, "pair.json"))

    # reset state, where every register of the mutant is its gold partner
    base = netlist.Pair(os.path.join(folder, "pair.json"), unit.top)
    base.substitute(every)
    base.write(os.path.join(folder, "base.json"))

    # induction step, where the registers of the equal-state part are shared. The other registers get
    # names of their own for the search's common initial state, since -set-init takes no alias names
    step = netlist.Pair(os.path.join(folder, "pair.json"), unit.top)
    step.substitute(equal)
    gold = sorted(equal)
    step.name("!next_equal", step.compare(step.next_states(gold), step.next_states([equal[bit] for bit in gold])))
    gold = sorted(set(every) - set(equal))
    step.name("!init_gold", gold)
    step.name("!init_mutant", [every[bit] for bit in gold])
    step.write(os.path.join(folder, "step.json"))
    with open(os.path.join(folder, "registers.txt"), "w") as handle:
        handle.write(f"black boxes cut {' '.join(kinds) or 'none'}\nshared outputs {len(unit.shared)}\n"
                     f"undefined bits made free {undefined}\n"
                     f"clock gates {gates}\nflops {flops}\nregister bits paired {len(every)}\n"
                     f"register bits in the equal-state part {len(equal)}\nunpaired gold register bits {len(alone)}\n")


def sat(unit, *options):
    held = [f"-set {name} {value}" for name, value in unit.assumed.items()]
    return " ".join(["sat", *options, *held, f"-timeout {unit.seconds}", unit.top])


def load(folder, name, unit):
    return [f"read_json {os.path.join(folder, name)}", f"hierarchy -top {unit.top}",
            "opt_expr", "opt_merge", "opt_clean"]


def outcomes(log):
    results = []
    for section in log.split("Executing SAT pass")[1:]:
        if "no model found: SUCCESS!" in section:
            results.append("held")
        elif "model found: FAIL!" in section:
            results.append("failed")
        elif "SAT solving finished - model found" in section:
            results.append("satisfiable")
        elif "SAT solving finished - no model found" in section:
            results.append("unsatisfiable")
        elif re.search(r"timeout|timed out", section, re.IGNORECASE):
            results.append("time-out")
        else:
            results.append("no verdict")
    return results


def prove(unit, folder):
    checks = [("the reset state", "held"), ("the shared registers' next state", "held"),
              ("the invariant a cycle later", "held"), ("the invariant outside reset", "satisfiable")]
    lines = load(folder, "base.json", unit)
    lines.append(sat(unit, "-seq 1", "-prove good 1", "-set rst_n 0", "-show good"))
    lines += ["design -reset"] + load(folder, "step.json", unit)
    lines.append(sat(unit, "-seq 1", "-set good 1", "-prove !next_equal 1", "-show good"))
    lines.append(sat(unit, "-seq 2", "-set-at 1 good 1", "-prove good 1", "-prove-skip 1", "-show good"))
    # a contradiction between the invariant and the environment would prove any step
    lines.append(sat(unit, "-seq 1", "-set good 1", "-set rst_n 1", "-show good"))
    return induction(folder, checks, lines, unit.seconds)


def induction(folder, checks, lines, seconds):
    results = outcomes(yosys(folder, "prove", lines, len(checks) * seconds + 120))
    if len(results) != len(checks):
        return False, f"{len(results)} of {len(checks)} SAT results in {relative(folder)}/prove.log"
    for (name, wanted), result in zip(checks, results):
        if result != wanted:
            return False, f"{name}: {result}"
    return True, "1-induction"


def search(unit, folder):
    # as long as the invariant holds, the shared registers are equal in fact, so the shared form's
    # first cycle that breaks the invariant is a trace of the two copies themselves
    lines = load(folder, "step.json", unit)
    lines.append(sat(unit, "-tempinduct", "-tempinduct-baseonly", f"-maxsteps {unit.search_cycles}",
                     "-prove good 1", "-prove !next_equal 1", "-set-init !init_mutant !init_gold",
                     "-set-at 1 rst_n 0", "-show outputs_equal",
                     f"-dump_vcd {os.path.join(folder, 'counterexample.vcd')}"))
    log = yosys(folder, "search", lines, unit.seconds + 120)
    cycles = re.findall(r"\[base case (\d+)\]", log)
    if "model found for base case: FAIL!" in log:
        differ = [int(cycle) for cycle, value in re.findall(r"^\s+(\d+) \\outputs_equal\s+(\d)", log, re.M)
                  if value == "0"]
        if differ:
            return True, f"outputs differ in cycle {min(differ)} from reset"
        return True, f"the invariant fails in cycle {cycles[-1]} from reset, with outputs still equal"
    if "proved base case for" in log:
        return False, f"no counterexample within {unit.search_cycles} cycles of reset"
    if re.search(r"timeout|timed out", log, re.IGNORECASE):
        return False, f"time-out after {max(len(cycles) - 1, 0)} cycles without a counterexample"
    return False, f"no verdict in {relative(folder)}/search.log"


def run(part, label, origin):
    unit = UNITS[part.unit]
    folder = os.path.join(BUILD, label)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    try:
        prepare(unit, folder, mutate(part, unit, folder, origin))
        pair(unit, folder)
        proven, reason = prove(unit, folder)
        if proven:
            return "proven", reason
        refuted, detail = search(unit, folder)
        if refuted:
            return "refuted", detail
        return "undecided", f"{reason}; {detail}"
    except (CheckError, netlist.NetlistError, OSError) as error:
        return "error", str(error)


def tools():
    if shutil.which("yosys") is None:
        return "yosys is not on PATH"
    probe = subprocess.run(["yosys", "-p", "help read_slang"], capture_output=True, text=True)
    if "read_slang [options]" not in probe.stdout:
        return "yosys has no read_slang"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true", help="refute mutants that the bench catches")
    parser.add_argument("names", nargs="*", help="mutants to check by number or selftest name, all by default")
    arguments = parser.parse_args()

    mutants = CAUGHT if arguments.selftest else SURVIVORS
    if arguments.names:
        mutants = [mutant for mutant in mutants if mutant.title in arguments.names]
    if not mutants:
        print("no such mutant")
        return 2
    problem = tools()
    wanted = "refuted" if arguments.selftest else "proven"

    passed = 0
    for mutant in mutants:
        start = time.time()
        reasons = []
        good = problem is None
        if problem:
            reasons.append(problem)
        for part in mutant.parts if good else []:
            suffix = f"_{part.label.replace(' ', '_')}" if part.label and part is not mutant.parts[0] else ""
            label = ("selftest_m" if arguments.selftest else "m") + f"{mutant.title}{suffix}"
            outcome, reason = run(part, label, f"mutant {mutant.title}")
            reasons.append(f"{part.label}: {reason}" if part.label else reason)
            if outcome != wanted:
                good = False
                break
        if arguments.selftest:
            verdict = "REFUTED" if good else "FAILED"
            if not good:
                reasons.insert(0, "a mutant that changes the outputs was not refuted")
        else:
            verdict = "PROVEN" if good else "FAILED"
            premises = sorted({UNITS[part.unit].premise for part in mutant.parts if UNITS[part.unit].premise})
            if good and premises:
                reasons.append("given " + ", ".join(premises))
        passed += good
        place = f"rtl/{mutant.parts[0].file}:{mutant.parts[0].line}"
        print(f"mutant {mutant.title:<4} {place:<26} {verdict:<8} {'; '.join(reasons)} "
              f"({time.time() - start:.0f} s)", flush=True)

    if arguments.selftest:
        print(f"selftest: {passed} of {len(mutants)} mutants refuted, {len(mutants) - passed} not")
    else:
        print(f"mutant proofs: {passed} of {len(mutants)} proven, {len(mutants) - passed} failed")
    return 0 if passed == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
