#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GLOBS = ["asap7sc7p5t_*_RVT_TT_*.lib*", "asap7sc7p5t_*_LVT_TT_*.lib*",
                 "asap7sc7p5t_*_SLVT_TT_*.lib*", "fakeram*.lib"]

SIGNALS = ["start_packet=u_seed_out.start_packet", "head_row_end=u_seed_out.head_row_end"]
NEAR = ["head_row_end=u_seed_out.u_sent_gate.enable"]
TARGET_REGISTER = "u_seed_out.seed_data[58]"
HELD = {"scan_en": 0}                  # functional mode on both sides

RANDOM_WIDTH = 4096                    # vectors in the random screen
EXHAUSTIVE_LIMIT = 20                  # support size compared exhaustively
CONFIRM_WIDTH = 1 << 16                # vectors when the support is larger

# The two kit cells are black boxes for the RTL read, as in the x-check.
KIT_CELLS = """\
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
"""


# LIBERTY FUNCTIONS

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'*&+|^]", text)


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = negation()
        while peek() == "^":
            take()
            node = ("xor", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text!r}")
    return tree


def expression_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_pins(child) for child in tree[1:]))


def python_source(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return f"v[{pins.index(tree[1])}]"
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"(m ^ {python_source(tree[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_source(tree[1], pins)} {operator} {python_source(tree[2], pins)})"


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values.get(tree[1], 0)
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    left, right = evaluate_tree(tree[1], values), evaluate_tree(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def read_liberty(cell_names):
    cells = {}
    files = sorted({path for pattern in LIBERTY_GLOBS for path in LIBERTY_DIR.glob(pattern)})
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cell = None if name not in cell_names or name in cells else \
                        cells.setdefault(name, {"outputs": {}, "state": None, "next_state": None,
                                                "gating": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
                    continue
                match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell["state"] = match.groups()
                    continue
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell["next_state"] = match.group(1)
                    continue
                if line.startswith(("statetable", "clock_gating_integrated_cell", "latch")):
                    cell["gating"] = True
    return cells


def cell_model(cell):
    if cell is None or cell["gating"]:
        return "cut", {}
    if cell["state"]:
        # The state variable holds D or its inverse, read with scan held off.
        state, state_inverse = cell["state"]
        stored = evaluate_tree(parse_function(cell["next_state"]), {"D": 1})
        outputs = {}
        for pin, text in cell["outputs"].items():
            if text.strip() == state:
                outputs[pin] = stored == 0
            elif text.strip() == state_inverse:
                outputs[pin] = stored == 1
        return "flop", outputs
    outputs = {}
    for pin, text in cell["outputs"].items():
        tree = parse_function(text)
        inputs = sorted(expression_pins(tree))
        function = eval(f"lambda v, m: {python_source(tree, inputs)}")
        outputs[pin] = (function, inputs, text)
    return "gate", outputs


# NETLIST

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Graph:
    """Nodes driven by gates, by variables (registers and ports) or by constants."""

    def __init__(self):
        self.driver = {}
        self.cell_of = {}

    def gate(self, node, function, inputs, cell=None):
        self.driver[node] = ("gate", function, inputs)
        if cell:
            self.cell_of[node] = cell

    def variable(self, node, name, inverted=False, cell=None):
        self.driver[node] = ("var", name, inverted)
        if cell:
            self.cell_of[node] = cell

    def constant(self, node, value):
        self.driver[node] = ("const", value)

    def inputs(self, node):
        entry = self.driver.get(node)
        return entry[2] if entry and entry[0] == "gate" else ()

    def topological(self, roots):
        order, done, stack = [], set(), [(root, False) for root in roots]
        while stack:
            node, expanded = stack.pop()
            if node in done:
                continue
            if expanded:
                done.add(node)
                order.append(node)
                continue
            stack.append((node, True))
            for child in self.inputs(node):
                if child not in done:
                    stack.append((child, False))
        return order

    def support(self, node):
        names = set()
        for item in self.topological([node]):
            entry = self.driver.get(item)
            if entry is None:
                names.add(f"undriven:{item}")
            elif entry[0] == "var":
                names.add(entry[1])
        return names

    def evaluate(self, roots, values, mask, cache=None):
        cache = {} if cache is None else cache
        for node in self.topological(roots):
            if node in cache:
                continue
            entry = self.driver.get(node)
            if entry is None:
                cache[node] = values[f"undriven:{node}"]
            elif entry[0] == "const":
                cache[node] = mask if entry[1] else 0
            elif entry[0] == "var":
                value = values[entry[1]]
                cache[node] = mask ^ value if entry[2] else value
            else:
                cache[node] = entry[1]([cache[child] for child in entry[2]], mask)
        return cache


def read_netlist(path, liberty):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    graph = Graph()
    registers = {}                     # register name -> (instance, cell, pins)
    instances = {}
    loads = {}
    inputs = []

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "output", "endmodule")):
            continue
        if statement.startswith("input"):
            match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            name = net_name(match.group(3))
            if match.group(1) is None:
                inputs.append(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            left, right = net_name(left), net_name(right)
            graph.gate(left, lambda v, m: v[0], [right], cell="assign")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read netlist statement: {statement[:80]}")
        cell_type, instance = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3))}
        pins = {pin: net for pin, net in pins.items() if net}
        instances[instance] = (cell_type, pins)

        kind, outputs = liberty[cell_type]
        if kind == "gate":
            for pin, (function, input_pins, _) in outputs.items():
                if pin in pins:
                    graph.gate(pins[pin], function, [pins[name] for name in input_pins],
                               cell=instance)
            for pin, net in pins.items():
                if pin not in outputs:
                    loads.setdefault(net, []).append((instance, pin))
        elif kind == "flop":
            register = register_name(instance)
            registers[register] = (instance, cell_type, pins)
            for pin, inverted in outputs.items():
                if pin in pins:
                    graph.variable(pins[pin], register, inverted, cell=instance)
            for pin, net in pins.items():
                if pin not in outputs:
                    loads.setdefault(net, []).append((instance, pin))
        else:
            for pin, net in pins.items():
                loads.setdefault(net, []).append((instance, pin))

    for name in inputs:
        graph.variable(name, name)
    for net in ("1'b0", "1'h0"):
        graph.constant(net, 0)
    for net in ("1'b1", "1'h1"):
        graph.constant(net, 1)
    return graph, registers, instances, loads


# RTL

def synthesize_rtl(rtl_root, wires, work):
    design = json.loads((Path(rtl_root) / "design.json").read_text())
    files = " ".join(str(Path(rtl_root) / name) for name in design["files"])
    kit = work / "kit_cells.v"
    kit.write_text(KIT_CELLS)
    output = work / "rtl_gates.json"
    keep = " ".join(f"w:{wire}" for wire in wires)
    script = (f"read_verilog -lib {kit}; read_slang {files} --top {design['top']}; "
              f"hierarchy -top {design['top']}; proc; flatten; setattr -set keep 1 {keep}; "
              f"techmap; opt_clean; write_json {output}")
    log = work / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not output.exists():
        sys.exit(f"FAIL find_nets: yosys could not reduce the RTL, see {log}")
    return json.loads(output.read_text())["modules"][design["top"]]


RTL_GATES = {
    "$_BUF_": lambda v, m: v[0],
    "$_NOT_": lambda v, m: m ^ v[0],
    "$_AND_": lambda v, m: v[0] & v[1],
    "$_OR_": lambda v, m: v[0] | v[1],
    "$_XOR_": lambda v, m: v[0] ^ v[1],
    "$_NAND_": lambda v, m: m ^ (v[0] & v[1]),
    "$_NOR_": lambda v, m: m ^ (v[0] | v[1]),
    "$_XNOR_": lambda v, m: m ^ v[0] ^ v[1],
    "$_ANDNOT_": lambda v, m: v[0] & (m ^ v[1]),
    "$_ORNOT_": lambda v, m: v[0] | (m ^ v[1]),
    "$_MUX_": lambda v, m: (v[0] & (m ^ v[2])) | (v[1] & v[2]),
}
RTL_GATE_PINS = {"$_MUX_": ["A", "B", "S"], "$_NOT_": ["A"], "$_BUF_": ["A"]}


def rtl_graph(module, known_registers):
    graph = Graph()
    aliases = {}
    for name, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        width = len(entry["bits"])
        offset = entry.get("offset", 0)
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                position = offset + (width - 1 - index if entry.get("upto") else index)
                aliases.setdefault(bit, []).append(f"{name}[{position}]" if width > 1 else name)

    # A register bit can carry several names after flattening (an output port
    # of its module, say), so the name that the netlist's flop keeps is taken.
    def register(bit):
        names = sorted(aliases.get(bit, [f"rtl_bit_{bit}"]))
        matched = [name for name in names if name in known_registers]
        return matched[0] if matched else names[0]

    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            graph.variable(bit, f"{name}[{index}]" if width > 1 else name)

    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in RTL_GATES:
            pins = RTL_GATE_PINS.get(kind, ["A", "B"])
            graph.gate(connections["Y"][0], RTL_GATES[kind],
                       [connections[pin][0] for pin in pins], cell=name)
        elif re.match(r"\$_(S?DFF|DFFE|SDFFC?E|ALDFF|DFFSRE?|DLATCH)", kind):
            graph.variable(connections["Q"][0], register(connections["Q"][0]), cell=name)
        else:
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in connections[pin]:
                        if isinstance(bit, int):
                            graph.variable(bit, f"free:{name}:{bit}")

    for constant, value in (("0", 0), ("1", 1), ("x", 0), ("z", 0)):
        graph.constant(constant, value)
    return graph


# ASSIGNMENTS

class RandomValues(dict):
    """Random vectors keyed by variable name, so that both designs see the same values."""

    def __init__(self, width, seed):
        super().__init__()
        self.width, self.seed = width, seed
        self.update({name: 0 for name in HELD})

    def __missing__(self, name):
        value = random.Random(f"{self.seed}:{name}").getrandbits(self.width)
        self[name] = value
        return value


def exhaustive_values(names):
    values = {}
    size = 1 << len(names)
    for index, name in enumerate(names):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        values[name] = pattern * (((1 << size) - 1) // ((1 << period) - 1))
    values.update({name: 0 for name in HELD})
    return values, (1 << size) - 1


def compare(netlist, net, rtl, node):
    """Compare a net with the RTL node over their joint support in both polarities."""
    support = sorted((netlist.support(net) | rtl.support(node)) - set(HELD))
    if len(support) <= EXHAUSTIVE_LIMIT:
        values, mask = exhaustive_values(support)
        method = f"exhaustive {1 << len(support)}"
    else:
        values, mask = RandomValues(CONFIRM_WIDTH, "confirm"), (1 << CONFIRM_WIDTH) - 1
        method = f"random {CONFIRM_WIDTH}"
    left = netlist.evaluate([net], values, mask)[net]
    right = rtl.evaluate([node], values, mask)[node]
    if left == right:
        return "direct", support, method
    if left == mask ^ right:
        return "inverted", support, method
    return None, support, method


# SEARCH

def is_buffer(netlist, net):
    entry = netlist.driver.get(net)
    return bool(entry and entry[0] == "gate" and len(entry[2]) == 1 and
                entry[1]([1], 1) == 1 and entry[1]([0], 1) == 0)


def single_nets(netlist, signatures, mask, rtl, node, target):
    matches = []
    for net, signature in signatures.items():
        if signature != target and signature != mask ^ target:
            continue
        polarity, support, method = compare(netlist, net, rtl, node)
        if polarity:
            matches.append({"net": net, "polarity": polarity, "support": support,
                            "method": method})
    return matches


def cone(netlist, root):
    return set(netlist.topological([root])) if root in netlist.driver else set()


def pure_nets(netlist, support):
    """Nets whose fan-in ends only on the given registers and ports."""
    allowed = set(support) | set(HELD)
    pure = {}
    for net in netlist.topological(list(netlist.driver)):
        entry = netlist.driver.get(net)
        if entry is None:
            pure[net] = False
        elif entry[0] == "var":
            pure[net] = entry[1] in allowed
        elif entry[0] == "const":
            pure[net] = True
        else:
            pure[net] = all(pure.get(child, False) for child in entry[2])
    return [net for net, flag in pure.items() if flag and netlist.driver[net][0] != "const"]


def pair_search(netlist, loads, rtl, node, near):
    support = sorted(rtl.support(node) - set(HELD))
    if len(support) > EXHAUSTIVE_LIMIT:
        return [], support, f"support of {len(support)} is too large for the pair search", set()
    values, mask = exhaustive_values(support)
    method = f"exhaustive {1 << len(support)}"
    target = rtl.evaluate([node], values, mask)[node]
    # Only nets that depend on nothing but the signal's own registers are
    # paired, so every pair is proved over the same exhaustive table.
    candidates = pure_nets(netlist, support)
    tables = netlist.evaluate(candidates, values, mask)

    literals = {}
    for net in candidates:
        table = tables[net]
        if table in (0, mask):
            continue
        literals.setdefault(table, []).append((net, "direct"))
        literals.setdefault(mask ^ table, []).append((net, "inverted"))

    # OR of two literals that each imply the signal, or AND of two it implies
    found = []
    for operator, keep, combine in (
            ("or", lambda table: table & ~target == 0, lambda a, b: a | b),
            ("and", lambda table: target & ~table == 0, lambda a, b: a & b)):
        tables_kept = [table for table in literals if keep(table) and table != target]
        for index, first in enumerate(tables_kept):
            for second in tables_kept[index + 1:]:
                if combine(first, second) != target:
                    continue
                for net_a, polarity_a in literals[first]:
                    for net_b, polarity_b in literals[second]:
                        found.append((operator, (net_a, polarity_a), (net_b, polarity_b)))

    near_cone = cone(netlist, near) if near else set()

    def rank(pair):
        _, (net_a, polarity_a), (net_b, polarity_b) = pair
        shared = {cell for cell, _ in loads.get(net_a, [])} & \
            {cell for cell, _ in loads.get(net_b, [])}
        in_near = net_a in near_cone and net_b in near_cone
        inverted = (polarity_a == "inverted") + (polarity_b == "inverted")
        buffered = is_buffer(netlist, net_a) + is_buffer(netlist, net_b)
        return (not in_near, not shared, inverted, buffered, net_a, net_b)

    found.sort(key=rank)
    return found, support, method, near_cone


def describe_pair(netlist, loads, pair, near, near_cone):
    operator, (net_a, polarity_a), (net_b, polarity_b) = pair
    shared = sorted({cell for cell, _ in loads.get(net_a, [])} &
                    {cell for cell, _ in loads.get(net_b, [])})
    return {
        f"{operator}_of": [net_a, net_b],
        "polarity": [polarity_a, polarity_b],
        "supports": [sorted(netlist.support(net_a)), sorted(netlist.support(net_b))],
        "shared_loads": shared,
        "in_cone_of": near if near and net_a in near_cone and net_b in near_cone else None,
    }


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Find RTL signals on a gate netlist by function.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl-root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signal", action="append", metavar="NAME=WIRE",
                        help="RTL wire after flattening (default: start_packet, head_row_end)")
    parser.add_argument("--near", action="append", metavar="NAME=NET",
                        help="netlist net whose fan-in is searched first for pairs")
    parser.add_argument("--register", default=TARGET_REGISTER)
    arguments = parser.parse_args()
    started = time.time()

    signals = dict(item.split("=", 1) for item in (arguments.signal or SIGNALS))
    near = dict(item.split("=", 1) for item in (arguments.near or NEAR))
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    # netlist and cell functions
    netlist_text = Path(arguments.netlist).read_text()
    cell_types = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist_text, re.M)) - {"module"}
    liberty = read_liberty(cell_types)
    models = {name: cell_model(liberty.get(name)) for name in cell_types}
    unknown = sorted(name for name in cell_types if name not in liberty)
    netlist, registers, instances, loads = read_netlist(arguments.netlist, models)
    print(f"netlist: {len(instances)} cells, {len(registers)} registers, "
          f"{len(netlist.driver)} nets; cut cells without a Liberty model: {unknown or 'none'}")

    # RTL reduced to gates
    module = synthesize_rtl(arguments.rtl_root, list(signals.values()), out.parent)
    rtl = rtl_graph(module, set(registers))
    known = set(registers) | {name for name, entry in netlist.driver.items()
                              if entry[0] == "var" and name == entry[1]}

    # random screen of every net
    screen_values = RandomValues(RANDOM_WIDTH, "screen")
    screen_mask = (1 << RANDOM_WIDTH) - 1
    signatures = netlist.evaluate(list(netlist.driver), screen_values, screen_mask)

    report, failed = {}, []
    for name, wire in signals.items():
        bits = module["netnames"].get(wire, {}).get("bits", [])
        if len(bits) != 1:
            print(f"{name}: FAIL, RTL wire {wire} not found as one bit")
            report[name] = {"net": None, "error": f"RTL wire {wire} not found"}
            failed.append(name)
            continue
        node = bits[0]
        support = sorted(rtl.support(node) - set(HELD))
        missing = [item for item in support if item not in known]
        if missing:
            print(f"{name}: FAIL, support has no counterpart in the netlist: {missing}")
            report[name] = {"net": None, "support": support, "unmatched": missing}
            failed.append(name)
            continue

        target = rtl.evaluate([node], screen_values, screen_mask)[node]
        matches = single_nets(netlist, signatures, screen_mask, rtl, node, target)
        if matches:
            # prefer the true polarity, then the net that a logic gate drives
            matches.sort(key=lambda match: (match["polarity"] != "direct",
                                            is_buffer(netlist, match["net"]), match["net"]))
            best = matches[0]
            report[name] = {
                "net": best["net"],
                "polarity": best["polarity"],
                "driver": netlist.cell_of.get(best["net"]),
                "equivalent": [match["net"] for match in matches[1:]
                               if match["polarity"] == best["polarity"]],
                "opposite": [match["net"] for match in matches if match["polarity"] != best["polarity"]],
                "support": best["support"],
                "method": best["method"],
            }
            print(f"{name}: net {best['net']} ({best['polarity']}, driven by "
                  f"{report[name]['driver']}), {best['method']} over {len(best['support'])} "
                  f"inputs; same: {report[name]['equivalent']}; opposite: {report[name]['opposite']}")
            continue

        pairs, pair_support, method, near_cone = pair_search(netlist, loads, rtl, node, near.get(name))
        if pairs:
            entry = {"net": None, **describe_pair(netlist, loads, pairs[0], near.get(name), near_cone),
                     "alternatives": len(pairs) - 1, "support": pair_support, "method": method}
            report[name] = entry
            operator = "or" if "or_of" in entry else "and"
            print(f"{name}: no single net; {operator.upper()} of {entry[operator + '_of']} "
                  f"({', '.join(entry['polarity'])}), {method} over {len(pair_support)} inputs, "
                  f"shared loads {entry['shared_loads']}, in cone of {entry['in_cone_of']}, "
                  f"{entry['alternatives']} other pairs")
            continue

        # rebuild list: the registers behind the signal
        rebuild = {}
        for item in pair_support:
            if item in registers:
                instance, cell_type, pins = registers[item]
                outputs = models[cell_type][1]
                rebuild[item] = {"flop": instance, "outputs": {pin: pins.get(pin) for pin in outputs}}
            else:
                rebuild[item] = {"port": item}
        report[name] = {"net": None, "pair": None, "support": pair_support, "method": method,
                        "rebuild_from": rebuild}
        print(f"{name}: FAIL, neither a net nor a pair of nets ({method}); rebuild from:")
        for item, source in sorted(rebuild.items()):
            print(f"  {item}: {source.get('flop', 'port')} {source.get('outputs', '')}")
        failed.append(name)

    # flop of the new header bit
    if arguments.register in registers:
        instance, cell_type, pins = registers[arguments.register]
        entry = {"flop": instance, "cell": cell_type, "d_net": pins.get("D")}
        start = report.get("start_packet", {})
        if start.get("net") and pins.get("D"):
            # The edit relies on the old next state being 0 while a packet starts.
            values = netlist.evaluate([pins["D"], start["net"]], screen_values, screen_mask)
            active = values[start["net"]] if start["polarity"] == "direct" else \
                screen_mask ^ values[start["net"]]
            entry["d_low_at_start"] = values[pins["D"]] & active == 0
            entry["d_method"] = f"random {RANDOM_WIDTH}"
            if not entry["d_low_at_start"]:
                failed.append(arguments.register)
        report["seed_data_58"] = entry
        print(f"{arguments.register}: flop {instance} ({cell_type}), D net {pins.get('D')}, "
              f"D low while start_packet: {entry.get('d_low_at_start', 'not checked')} "
              f"(random {RANDOM_WIDTH})")
    else:
        report["seed_data_58"] = {"flop": None}
        print(f"{arguments.register}: FAIL, no such flop")
        failed.append(arguments.register)

    report["netlist"] = str(arguments.netlist)
    report["seconds"] = round(time.time() - started, 1)
    out.write_text(json.dumps(report, indent=2) + "\n")
    print(f"wrote {out} in {report['seconds']} s")
    if failed:
        print(f"FAIL find_nets: {', '.join(failed)}")
        return 1
    print("PASS find_nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
