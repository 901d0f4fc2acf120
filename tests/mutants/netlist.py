import json
import re

GATE_CELL = "sg13g2_slgcp_1"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}


class NetlistError(Exception):
    pass


def parameter(width):
    return format(width, "032b")


class Pair:
    def __init__(self, path, top):
        with open(path) as handle:
            self.design = json.load(handle)
        if top not in self.design["modules"]:
            raise NetlistError(f"{top} is not in {path}")
        self.top = top
        self.module = self.design["modules"][top]
        self.cells = self.module["cells"]
        self.next_bit = 1 + max(
            [bit for net in self.module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
            + [bit for cell in self.cells.values() for bits in cell["connections"].values()
               for bit in bits if isinstance(bit, int)]
        )
        self.serial = max([int(name.split("$")[-1]) for name in self.cells if name.startswith("$proof$")], default=0)

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, parameters, inputs, outputs):
        self.serial += 1
        directions = {name: "input" for name in inputs}
        directions.update({name: "output" for name in outputs})
        connections = dict(inputs)
        connections.update(outputs)
        self.cells[f"$proof${self.serial}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def gate(self, kind, a, b):
        y = self.new_bits(1)
        self.add_cell(kind, {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(1),
                             "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
                      {"A": [a], "B": [b]}, {"Y": y})
        return y[0]

    def invert(self, a):
        y = self.new_bits(1)
        self.add_cell("$not", {"A_SIGNED": parameter(0), "A_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
                      {"A": [a]}, {"Y": y})
        return y[0]

    def mux(self, select, when_low, when_high):
        y = self.new_bits(len(when_low))
        self.add_cell("$mux", {"WIDTH": parameter(len(when_low))},
                      {"A": list(when_low), "B": list(when_high), "S": [select]}, {"Y": y})
        return y

    def active(self, bit, polarity):
        return bit if polarity else self.invert(bit)

    # black boxes and undefined bits

    def cut_boxes(self):
        # every output of a black box becomes a primary input of the netlist
        kinds = set()
        outputs = {}
        for name, cell in list(self.cells.items()):
            if cell["type"].startswith("$") or cell["type"] == GATE_CELL:
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    outputs[f"{name}.{port}"] = list(bits)
                    self.module["ports"][f"{name}.{port}"] = {"direction": "input", "bits": list(bits)}
            del self.cells[name]
            kinds.add(cell["type"])
        return sorted(kinds), outputs

    def share(self, gold, mutant):
        # the mutant's copy of a cut output reads the gold copy's input
        gold_bits = self.module["ports"][gold]["bits"]
        mutant_bits = self.module["ports"].pop(mutant)["bits"]
        if len(gold_bits) != len(mutant_bits):
            raise NetlistError(f"{gold} and {mutant} differ in width")
        self.substitute(dict(zip(gold_bits, mutant_bits)))

    def free_undefined(self):
        # Yosys's SAT pass reads a constant x as 0, so each undefined bit becomes an input of its own
        undefined = 0
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input" and "x" in bits:
                    free = self.new_bits(bits.count("x"))
                    self.module["ports"][f"{name}.{port}.undefined"] = {"direction": "input", "bits": free}
                    free = iter(free)
                    cell["connections"][port] = [next(free) if bit == "x" else bit for bit in bits]
                    undefined += bits.count("x")
        for name, port in self.module["ports"].items():
            if port["direction"] == "output" and "x" in port["bits"]:
                raise NetlistError(f"output {name} has a constant x")
        return undefined

    # clock gates

    def ungate(self):
        # a latch-based gate passes an edge exactly when its enable was high before it, so a flop behind
        # one becomes a flop on the root clock with the enables of every gate on its path
        gates = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] != GATE_CELL:
                continue
            ports = cell["connections"]
            gates[ports["GCLK"][0]] = (ports["CLK"][0], ports["GATE"][0], ports["SCE"][0])
            del self.cells[name]
        enables = {}

        def enable_of(clock):
            if clock not in enables:
                source, gate_enable, test_enable = gates[clock]
                own = self.gate("$or", gate_enable, test_enable)
                enables[clock] = self.gate("$and", enable_of(source), own) if source in gates else own
            return enables[clock]

        def root_of(clock):
            while clock in gates:
                clock = gates[clock][0]
            return clock

        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                    if cell["type"] not in FLOPS or port != "CLK":
                        raise NetlistError(f"a gated clock drives port {port} of a {cell['type']} cell")
        for cell in [cell for cell in self.cells.values() if cell["type"] in FLOPS]:
            clock = cell["connections"]["CLK"][0]
            if clock not in gates:
                continue
            enable = enable_of(clock)
            if "EN" in cell["connections"]:
                own = self.active(cell["connections"]["EN"][0], int(cell["parameters"]["EN_POLARITY"], 2))
                enable = self.gate("$and", own, enable)
            cell["connections"]["EN"] = [enable]
            cell["parameters"]["EN_POLARITY"] = parameter(1)
            cell["connections"]["CLK"] = [root_of(clock)]
            if not cell["type"].endswith("e"):
                cell["type"] += "e"
            cell["port_directions"]["EN"] = "input"
        return len(gates)

    # flops to plain $dff

    def synchronise(self):
        # an asynchronous reset or load acts at the next edge and masks the output while it is active, as
        # Yosys's async2sync makes it, but the flop keeps its own name so that registers pair by name
        flops = [cell for cell in self.cells.values() if cell["type"] in FLOPS]
        others = {cell["type"] for cell in self.cells.values()
                  if re.match(r"\$_?(s?dff|dlatch|sr|aldff|adff|dffsr|mem)", cell["type"]) and cell["type"] not in FLOPS}
        if others:
            raise NetlistError(f"unsupported storage cells: {sorted(others)}")

        # output masks, which alone read the raw flop output
        masks = {}
        plans = []
        before = set(self.cells)
        for cell in flops:
            ports = cell["connections"]
            values = cell["parameters"]
            if not int(values["CLK_POLARITY"], 2):
                raise NetlistError("a flop on the falling clock edge")
            enable = None
            if "EN" in ports:
                enable = self.active(ports["EN"][0], int(values["EN_POLARITY"], 2))
            load = value = None
            if cell["type"].startswith("$adff"):
                load = self.active(ports["ARST"][0], int(values["ARST_POLARITY"], 2))
                value = list(reversed(values["ARST_VALUE"]))
            elif cell["type"].startswith("$aldff"):
                load = self.active(ports["ALOAD"][0], int(values["ALOAD_POLARITY"], 2))
                value = ports["AD"]
            if load is not None:
                for raw, seen in zip(ports["Q"], self.mux(load, ports["Q"], value)):
                    masks[raw] = seen
            plans.append((cell, enable, load, value))
        mask_cells = {name for name in self.cells if name not in before and self.cells[name]["type"] == "$mux"}

        # every other reader sees the masked output
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input" or (name in mask_cells and port == "A"):
                    continue
                cell["connections"][port] = [masks.get(bit, bit) for bit in bits]
        for port in self.module["ports"].values():
            if port["direction"] == "output":
                port["bits"] = [masks.get(bit, bit) for bit in port["bits"]]

        # next state, holding the raw output
        for cell, enable, load, value in plans:
            ports = cell["connections"]
            q = ports["Q"]
            d = ports["D"]
            if enable is not None:
                d = self.mux(masks.get(enable, enable), q, d)
            if load is not None:
                d = self.mux(masks.get(load, load), d, [masks.get(bit, bit) for bit in value])
            cell["type"] = "$dff"
            cell["parameters"] = {"CLK_POLARITY": parameter(1), "WIDTH": parameter(len(q))}
            cell["connections"] = {"CLK": ports["CLK"], "D": d, "Q": q}
            cell["port_directions"] = {"CLK": "input", "D": "input", "Q": "output"}
        return len(flops)

    # register pairs

    def registers(self):
        return {bit for cell in self.cells.values() if cell["type"] == "$dff" for bit in cell["connections"]["Q"]}

    def pairs(self, gold, mutant, skip):
        registers = self.registers()
        names = self.module["netnames"]
        partners = {}
        skipped = set()
        merged = set()
        gold_registers = set()
        for name, net in names.items():
            if not name.startswith(gold + "."):
                continue
            path = name[len(gold) + 1:]
            partner = names.get(f"{mutant}.{path}")
            for index, bit in enumerate(net["bits"]):
                if bit not in registers:
                    continue
                gold_registers.add(bit)
                if skip(path):
                    skipped.add(bit)
                if partner is None or index >= len(partner["bits"]) or partner["bits"][index] not in registers:
                    continue
                # a register that Yosys merged with its partner is paired by construction
                if partner["bits"][index] != bit:
                    partners.setdefault(bit, partner["bits"][index])
                else:
                    merged.add(bit)
        paired = {bit: (partners[bit], bit in skipped) for bit in partners}
        return paired, gold_registers - set(partners) - merged

    # induction on shared state

    def substitute(self, pairs):
        replace = {mutant: gold for gold, mutant in pairs.items()}
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
        for port in self.module["ports"].values():
            if port["direction"] == "output":
                port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]

    def next_states(self, bits):
        following = {}
        for cell in self.cells.values():
            if cell["type"] == "$dff":
                following.update(zip(cell["connections"]["Q"], cell["connections"]["D"]))
        return [following[bit] for bit in bits]

    def compare(self, a, b):
        y = self.new_bits(1)
        width = parameter(len(a))
        self.add_cell("$eq", {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": width,
                              "B_WIDTH": width, "Y_WIDTH": parameter(1)},
                      {"A": list(a), "B": list(b)}, {"Y": y})
        return y

    def name(self, name, bits):
        # Yosys's read_json gives a bit to the last name that holds it
        self.module["netnames"][name] = {"hide_name": 0, "bits": list(bits), "attributes": {"keep": parameter(1)}}

    def write(self, path):
        with open(path, "w") as handle:
            json.dump(self.design, handle)
