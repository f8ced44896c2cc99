#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
TAGS = {"slow": "ss", "fast": "ff"}
SESSION_TIMEOUT = 1800

# PINS AND BUDGETS
# Each interface: its ports by base name, its edge, and its input and output
# budgets in ps from the mean clock arrival at the block's registers.
INTERFACES = [
    ("decision stream", ("dec_valid", "dec_first", "dec_data", "dec_ready", "dec_error"), "west", 400.0, 450.0),
    ("reset", ("rst_n",), "west", 400.0, None),
    ("seed output", ("seed_valid", "seed_first", "seed_ready", "seed_data"), "west", 400.0, 450.0),
    ("sample port", ("smp_valid", "smp_first", "smp_frame", "smp_data", "smp_ready"), "north", 500.0, 450.0),
    ("clock", ("clk_core",), "east", None, None),
    ("scan", ("scan_en", "scan_in", "scan_out"), "east", 400.0, 450.0),
]
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5"}
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_CORNER_DISTANCE = 5.0  # um from the south edge
PERIOD = 1000.0
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0
OUTPUT_LOAD = 10.0  # fF
LATENCY_TOLERANCE = 0.05

# The functional SDC holds scan_en at 0, so the functional Liberty has no arc
# on it. The kit's SRAM model has no layout, so its GDS cell stays empty.
UNTIMED_INPUTS = {"scan_en"}
EMPTY_CELLS = {"fakeram_256x128"}


class Readings:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, view, text, passed):
        print(f"read_views: {view}: {text}: {'PASS' if passed else 'FAIL'}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def base_name(name):
    return name.split("[")[0]


def interface_of(name):
    for interface in INTERFACES:
        if base_name(name) in interface[1]:
            return interface
    return None


def tool_lines(text, prefix):
    return [line[len(prefix):].strip() for line in text.splitlines() if line.startswith(prefix)]


# SESSIONS
def run_session(argv, env, log):
    full_env = dict(os.environ)
    full_env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    full_env.update(env)
    try:
        result = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                env=full_env, cwd=ROOT, timeout=SESSION_TIMEOUT)
        code, text = result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        code, text = None, f"read_views: timed out after {SESSION_TIMEOUT} s\n"
    except OSError as error:
        code, text = None, f"read_views: cannot start {argv[0]}: {error}\n"
    with open(log, "w") as out:
        out.write(text)
    return code, text


def openroad(script, threads):
    return ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), os.path.join(SCRIPTS, script)]


def design_session(args):
    return openroad("read_views_design.tcl", 1), {"LPS_DESIGN": args.design}


def clock_session(args, corner):
    # The tree is measured under the SDC that the Liberty was written with,
    # which has no driver on the clock port.
    return openroad("clock_tree.tcl", args.threads), {
        "LPS_CORNER": corner, "LPS_DESIGN": args.design, "LPS_SPEF": args.spef[corner],
        "LPS_SDC": args.clock_sdc, "LPS_SRAM_COUNT": "8", "SIGNOFF_MODE": "func"}


def sdc_session(args, mode, corner):
    return (["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
             os.path.join(SCRIPTS, "read_views_sdc.tcl")],
            {"LPS_CORNER": corner, "LPS_NETLIST": args.netlist, "LPS_TOP": args.top,
             "LPS_SPEF": args.spef[corner], "LPS_SDC": args.sdc[mode]})


GDS_READER = """
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("read_views: top", cell.name, box.left, box.bottom, box.right, box.top)
for cell in layout.each_cell():
    if cell.is_empty():
        print("read_views: empty", cell.name)
"""


def gds_session(args):
    interpreters = [sys.executable, os.environ.get("PYTHON_EXE", "")]
    for interpreter in interpreters:
        if not interpreter:
            continue
        probe = subprocess.run([interpreter, "-c", "import klayout.db"], capture_output=True)
        if probe.returncode == 0:
            return [interpreter, "-c", GDS_READER, args.gds], {}
    return None


# DESIGN
def read_design(text):
    design = {"ports": {}}
    for line in tool_lines(text, "read_views:"):
        fields = line.split()
        if fields[0] in ("die", "extent") and len(fields) == 5:
            design[fields[0]] = [float(value) for value in fields[1:]]
        elif fields[0] == "port" and len(fields) == 5:
            design["ports"][fields[1]] = {"direction": fields[2].lower(), "use": fields[3].lower(),
                                          "connected": fields[4] == "1"}
    if "die" not in design or "extent" not in design or not design["ports"]:
        raise ValueError("no die, extent or ports in the design session")
    return design


# LEF
def parse_lef(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            fields = line.split("#")[0].replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                macro = macros.setdefault(fields[1], {"pins": {}, "obs": {}, "size": None, "class": None})
            elif macro is None:
                continue
            elif keyword == "END":
                if section in ("port", "obs"):
                    section = "pin" if section == "port" else None
                elif pin is not None and fields[1:] == [pin["name"]]:
                    pin = None
                elif fields[1:] == [name for name, value in macros.items() if value is macro]:
                    macro = None
            elif keyword == "CLASS":
                macro["class"] = " ".join(fields[1:])
            elif keyword == "SIZE":
                if len(fields) != 4 or fields[2] != "BY":
                    raise ValueError(f"{path}:{number}: SIZE not read")
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin = {"name": fields[1], "direction": None, "use": "signal", "shapes": []}
                macro["pins"][fields[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = fields[1].lower()
            elif keyword == "PORT":
                section = "port"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                values = [float(value) for value in fields[1:] if value not in ("MASK",)]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: RECT not read")
                rect = (min(values[0], values[2]), min(values[1], values[3]),
                        max(values[0], values[2]), max(values[1], values[3]))
                if section == "port":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(rect)
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a port or an obstruction")
            elif keyword in ("POLYGON", "VIA"):
                raise ValueError(f"{path}:{number}: {keyword} not read")
    return macros


def pin_edge(rect, width, height, tolerance=0.001):
    edges = []
    if rect[0] <= tolerance:
        edges.append("west")
    if rect[2] >= width - tolerance:
        edges.append("east")
    if rect[1] <= tolerance:
        edges.append("south")
    if rect[3] >= height - tolerance:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def covers(rects, box):
    """True when the union of rects contains box."""
    xs = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= middle <= rect[2])
        reached = box[1]
        for bottom, top in spans:
            if bottom > reached:
                break
            reached = max(reached, top)
        if reached < box[3]:
            return False
    return True


def read_lef(readings, path, top, design):
    try:
        macros = parse_lef(path)
    except (OSError, ValueError) as error:
        readings.add("lef", f"not read: {error}", False)
        return
    if top not in macros:
        readings.add("lef", f"no macro {top} in {path}", False)
        return
    macro = macros[top]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    size = macro["size"] or (0.0, 0.0)
    readings.add("lef", f"{top} CLASS {macro['class']}, SIZE {size[0]:.3f} x {size[1]:.3f} um, die "
                        f"{die_width:.3f} x {die_height:.3f} um",
                 macro["class"] == "BLOCK" and abs(size[0] - die_width) < 0.001 and abs(size[1] - die_height) < 0.001)

    # Pins against ports
    pins = macro["pins"]
    ports = design["ports"]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name]["direction"] != ports[name]["direction"])
    problems = [f"{label} {', '.join(names[:3])}" for label, names in
                (("missing", missing), ("extra", extra), ("other direction", turned)) if names]
    readings.add("lef", f"{len(pins)} pins against {len(ports)} ports" + (f" ({'; '.join(problems)})" if problems else ""),
                 not problems)

    # Edges and layers
    width, height = size
    placed = {}
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            continue
        interface = interface_of(name)
        if interface is None:
            readings.add("lef", f"pin {name} belongs to no interface", False)
            continue
        placed.setdefault(interface[0], []).append(name)
    for label, names, edge, _, _ in INTERFACES:
        layer = EDGE_LAYERS[edge]
        found = sorted(placed.get(label, []))
        wrong = []
        for name in found:
            shapes = pins[name]["shapes"]
            sides = {(shape_layer, pin_edge(rect, width, height)) for shape_layer, rect in shapes}
            if sides != {(layer, edge)}:
                seen = ", ".join(f"{side} in {shape_layer}" for shape_layer, side in sorted(sides)) or "no shape"
                wrong.append(f"{name} {seen}")
        text = f"{label}, {counted(len(found), 'pin')} on the {edge} edge in {layer}"
        if wrong:
            text += f" ({len(wrong)} not: {'; '.join(wrong[:3])})"
        readings.add("lef", text, bool(found) and not wrong)

    # West edge order
    def heights(label):
        return [(rect[1] + rect[3]) / 2 for name in placed.get(label, []) for _, rect in pins[name]["shapes"]]
    seed, reset, decision = heights("seed output"), heights("reset"), heights("decision stream")
    if seed and reset and decision:
        readings.add("lef", f"west edge from the south: seed output to {max(seed):.3f}, rst_n at {min(reset):.3f}, "
                            f"decision stream from {min(decision):.3f} um",
                     max(seed) < min(reset) and max(reset) < min(decision))
    else:
        readings.add("lef", "west edge order not read, a group has no pins", False)

    # Clock at the south-east corner
    clock = heights("clock")
    readings.add("lef", f"clk_core {min(clock) if clock else float('nan'):.3f} um above the south-east corner "
                        f"(at most {CLOCK_CORNER_DISTANCE:.0f})",
                 bool(clock) and min(clock) <= CLOCK_CORNER_DISTANCE)

    # Supply pins
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("power", "ground")}
    layers = {shape_layer for pin in supplies.values() for shape_layer, _ in pin["shapes"]}
    counts = ", ".join(f"{name} {counted(len(pin['shapes']), 'shape')}" for name, pin in sorted(supplies.items()))
    readings.add("lef", f"supply pins {counts or 'none'} on {', '.join(sorted(layers)) or 'no layer'}",
                 set(supplies) == {"VDD", "VSS"} and layers == {SUPPLY_LAYER}
                 and all(pin["shapes"] for pin in supplies.values()))

    # Obstructions
    extent = design["extent"]
    box = (extent[0] - die[0], extent[1] - die[1], extent[2] - die[0], extent[3] - die[1])
    open_layers = [layer for layer in OBSTRUCTED_LAYERS if not covers(macro["obs"].get(layer, []), box)]
    readings.add("lef", f"obstructions on {OBSTRUCTED_LAYERS[0]} to {OBSTRUCTED_LAYERS[-1]} over the layout's extent "
                        f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"
                        + (f", open on {', '.join(open_layers)}" if open_layers else ""),
                 not open_layers)


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|\n|[^\s(){}:;,"]+', text)
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                raise ValueError(f"{path}: ends inside {group.kind}")
            token = tokens[position]
            position += 1
            if token == ";":
                continue
            if token == "}":
                return
            name = token
            skip_newlines()
            mark = tokens[position] if position < len(tokens) else ""
            position += 1
            if mark == ":":
                # OpenSTA writes some simple attributes without the closing semicolon.
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"{path}: '{name}' is followed by '{mark}'")

    top = Group("file", [])
    try:
        body(top)
    except ValueError as error:
        if "ends inside file" not in str(error):
            raise
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def table_values(group):
    values = group.attributes.get("values")
    if not values:
        raise ValueError(f"{group.kind} has no values")
    return [float(value) for row in values for value in row.split(",")]


def at_load(library, table, load):
    values = table_values(table)
    if len(values) == 1:
        return values[0]
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    template = templates.get(table.arguments[0] if table.arguments else "")
    if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance" \
            or "variable_2" in template.attributes:
        raise ValueError(f"{table.kind} is not a table over the output load")
    index = table.attributes.get("index_1") or template.attributes.get("index_1")
    loads = [float(value) for value in index[0].split(",")]
    if len(loads) != len(values):
        raise ValueError(f"{table.kind} has {len(values)} values for {len(loads)} loads")
    for (low, low_value), (high, high_value) in zip(zip(loads, values), zip(loads[1:], values[1:])):
        if low <= load <= high:
            return low_value + (load - low) / (high - low) * (high_value - low_value)
    raise ValueError(f"{load} fF is outside the table of {table.kind}")


def constraint(timing):
    tables = [table for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
    if not tables:
        raise ValueError("a constraint arc has no tables")
    return max(value for table in tables for value in table_values(table))


def liberty_pins(cell):
    pins = {}
    for pin in cell.walk("pin"):
        arcs = {}
        for timing in pin.find("timing"):
            arcs.setdefault(timing.attributes.get("timing_type", "combinational"), []).append(timing)
        pins[pin.arguments[0]] = {"direction": pin.attributes.get("direction", ""), "arcs": arcs}
    return pins


def kit_conditions(corner):
    pattern = {"slow": "SS", "fast": "FF"}[corner]
    found = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7",
                                          "lib", "NLDM", f"asap7sc7p5t_SEQ_LVT_{pattern}_nldm_*.lib*")))
    if not found:
        raise ValueError(f"no ASAP7 {pattern} library")
    library = parse_liberty(found[0])
    return float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"])


def read_liberty(readings, corner, path, top, design, clock):
    view = f"liberty {TAGS[corner]}"
    try:
        library = parse_liberty(path)
        cells = [cell for cell in library.find("cell") if cell.arguments == [top]]
        if len(cells) != 1:
            raise ValueError(f"{path}: no cell {top}")
        pins = liberty_pins(cells[0])
        voltage = float(library.attributes["nom_voltage"])
        temperature = float(library.attributes["nom_temperature"])
        kit_voltage, kit_temperature = kit_conditions(corner)
    except (OSError, ValueError, KeyError) as error:
        readings.add(view, f"not read: {error}", False)
        return
    name = library.arguments[0] if library.arguments else ""
    readings.add(view, f"{name} at {voltage:g} V and {temperature:g} C, the kit's {TAGS[corner].upper()} cells at "
                       f"{kit_voltage:g} V and {kit_temperature:g} C",
                 name == f"{top}_{TAGS[corner]}" and voltage == kit_voltage and temperature == kit_temperature)

    # Pins and arcs
    ports = design["ports"]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    readings.add(view, f"{len(pins)} pins against {len(ports)} ports"
                       + (f" (missing {', '.join(missing[:3])})" if missing else "")
                       + (f" (extra {', '.join(extra[:3])})" if extra else ""),
                 not missing and not extra)
    untimed = []
    timed = {"input": 0, "output": 0}
    for port, facts in sorted(ports.items()):
        if not facts["connected"] or facts["use"] != "signal" or port not in pins or port in UNTIMED_INPUTS:
            continue
        arcs = pins[port]["arcs"]
        if port == "clk_core":
            needed = {"max_clock_tree_path", "min_clock_tree_path"}
        elif facts["direction"] == "input":
            needed = {"setup_rising", "hold_rising"}
        else:
            needed = {"rising_edge"}
        if needed <= set(arcs):
            timed[facts["direction"]] = timed.get(facts["direction"], 0) + 1
        else:
            untimed.append(port)
    readings.add(view, f"arcs on {timed['input']} connected inputs and {timed['output']} outputs"
                       + (f", none on {', '.join(untimed[:3])}" + (" and others" if len(untimed) > 3 else "")
                          if untimed else ""),
                 not untimed)

    # Clock latency
    insertion, mean = clock
    latency = None
    for timing in pins.get("clk_core", {"arcs": {}})["arcs"].get("max_clock_tree_path", []):
        for table in timing.find("cell_rise"):
            latency = max(table_values(table))
    if latency is None:
        readings.add(view, "no max_clock_tree_path on clk_core", False)
    else:
        readings.add(view, f"clock latency {latency:.1f} ps against {insertion:.1f} ps insertion on the layout "
                           f"(within {LATENCY_TOLERANCE:.0%})",
                     abs(latency - insertion) <= LATENCY_TOLERANCE * insertion)

    # Port budgets
    for label, names, _, input_budget, output_budget in INTERFACES:
        members = [pin for pin in pins if base_name(pin) in names]
        setups, holds, outputs = [], [], []
        try:
            for pin in members:
                arcs = pins[pin]["arcs"]
                for timing in arcs.get("setup_rising", []):
                    setups.append((constraint(timing), pin))
                for timing in arcs.get("hold_rising", []):
                    holds.append((constraint(timing), pin))
                for timing in arcs.get("rising_edge", []):
                    outputs.append((max(at_load(library, table, OUTPUT_LOAD) for table in timing.groups
                                        if table.kind in ("cell_rise", "cell_fall")), pin))
        except ValueError as error:
            readings.add(view, f"{label}: arcs not read: {error}", False)
            continue
        if input_budget is not None:
            worst_against(readings, view, label, "setup", setups, PERIOD - SETUP_UNCERTAINTY - input_budget - mean,
                          f"{PERIOD:.0f} - {SETUP_UNCERTAINTY:.0f} - {input_budget:.0f} budget - "
                          f"{mean:.1f} mean latency")
            worst_against(readings, view, label, "hold", holds, mean - HOLD_UNCERTAINTY,
                          f"{mean:.1f} mean latency - {HOLD_UNCERTAINTY:.0f}")
        if output_budget is not None:
            worst_against(readings, view, label, "clock to output", outputs,
                          PERIOD + mean - SETUP_UNCERTAINTY - output_budget,
                          f"into {OUTPUT_LOAD:.0f} fF, {PERIOD:.0f} + {mean:.1f} mean latency - "
                          f"{SETUP_UNCERTAINTY:.0f} - {output_budget:.0f} budget")


def worst_against(readings, view, label, arc, found, allowed, reason):
    if not found:
        readings.add(view, f"{label} has no {arc} arc", False)
        return
    worst, pin = max(found)
    readings.add(view, f"{label} {arc} {worst:.1f} ps at {pin}, at most {allowed:.1f} ({reason})", worst <= allowed)


# SDC, NETLIST AND SPEF
def figures(pattern, lines):
    for line in lines:
        match = re.search(pattern, line)
        if match:
            return [float(value) for value in match.groups()]
    return None


def read_sdc(readings, mode, corner, args, code, text):
    view = f"sdc {mode} {TAGS[corner]}"
    lines = tool_lines(text, "read_views:")
    files = f"{os.path.basename(args.sdc[mode])} with {os.path.basename(args.netlist)} and " \
            f"{os.path.basename(args.spef[corner])}"
    loaded = figures(r"^sdc: (\d+) warnings$", lines)
    checked = figures(r"^check_setup: (\d+) unconstrained endpoints, (\d+) warnings$", lines)
    for line in lines:
        if line.startswith(("sdc: Warning", "sdc: Error", "sdc: error", "check_setup: Warning")):
            print(f"read_views: {view}: {line}")
    if code != 0 or loaded is None or checked is None:
        readings.add(view, f"{files} not read (exit {code}, log {args.logs[(mode, corner)]})", False)
        return
    readings.add(view, f"{files} loads with {loaded[0]:.0f} warnings", loaded[0] == 0)
    readings.add(view, f"{checked[0]:.0f} unconstrained endpoints, {checked[1]:.0f} check_setup warnings",
                 checked == [0, 0])


def read_netlist(readings, args, code, text):
    instances = figures(r"^netlist: (\d+) instances$", tool_lines(text, "read_views:"))
    if instances is None:
        readings.add("netlist", f"{os.path.basename(args.netlist)} not linked as {args.top} (exit {code})", False)
    else:
        readings.add("netlist", f"{os.path.basename(args.netlist)} links as {args.top} with {instances[0]:.0f} "
                                f"instances", instances[0] > 0)


def read_parasitics(readings, corner, args, code, text):
    view = f"spef {TAGS[corner]}"
    annotation = figures(r"^parasitics: (\d+) drivers without parasitics, (\d+) of them with loads, "
                         r"(\d+) partly annotated$", tool_lines(text, "read_views:"))
    try:
        with open(args.spef[corner]) as spef:
            header = "".join(spef.readline() for _ in range(20))
        design = re.search(r'^\*DESIGN "([^"]+)"', header, re.M)
    except OSError as error:
        readings.add(view, f"not read: {error}", False)
        return
    if annotation is None:
        readings.add(view, f"{os.path.basename(args.spef[corner])} not read (exit {code})", False)
        return
    readings.add(view, f"{os.path.basename(args.spef[corner])} for {design.group(1) if design else 'no design'}, "
                       f"{annotation[0]:.0f} drivers without parasitics, {annotation[1]:.0f} of them with loads, "
                       f"{annotation[2]:.0f} partly annotated",
                 design is not None and design.group(1) == args.top and annotation[1:] == [0, 0])


def same_parasitics(first, second):
    """True when two SPEF files differ at most in their *DATE line."""
    with open(first) as one, open(second) as other:
        for left, right in zip(one, other):
            if left != right and not (left.startswith("*DATE") and right.startswith("*DATE")):
                return False
        return one.readline() == other.readline()


# GDS
def read_gds(readings, design, code, text):
    lines = tool_lines(text, "read_views:")
    tops = [line.split()[1:] for line in lines if line.startswith("top ")]
    empty = sorted(line.split()[1] for line in lines if line.startswith("empty "))
    if code != 0 or len(tops) != 1:
        readings.add("gds", f"not read, {len(tops)} top cells (exit {code})", False)
        return
    name, box = tops[0][0], [float(value) for value in tops[0][1:]]
    die = design["die"]
    readings.add("gds", f"top cell {name}, {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um against the die "
                        f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um",
                 all(abs(value - edge) < 0.001 for value, edge in zip(box, die)))
    readings.add("gds", f"empty cells: {', '.join(empty) or 'none'} (allowed: {', '.join(sorted(EMPTY_CELLS))})",
                 set(empty) <= EMPTY_CELLS)


# MAIN
def pairs(values, option):
    found = {}
    for value in values or []:
        if "=" not in value:
            raise SystemExit(f"read_views: {option} takes NAME=VALUE, not {value}")
        key, item = value.split("=", 1)
        found[key] = item
    return found


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back as a chip integrator would.")
    parser.add_argument("--views", help="folder of the built views; each file below replaces its default")
    parser.add_argument("--design", help="routed database (.odb) or DEF for the die and the ports")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="lps")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", help="CORNER=FILE, corner slow or fast")
    parser.add_argument("--spef", action="append", help="CORNER=FILE")
    parser.add_argument("--sdc", action="append", help="MODE=FILE")
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    parser.add_argument("--clock-sdc", help="SDC under which the Liberty was written, for the clock tree")
    parser.add_argument("--clock", action="append",
                        help="CORNER=INSERTION,MEAN in ps instead of measuring the tree (tests)")
    parser.add_argument("--only", help="comma list of gds, lef, liberty, netlist, spef, sdc")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    views = args.views
    def default(name):
        return os.path.join(views, name) if views else None
    args.lef = args.lef or default(f"{args.top}.lef")
    args.gds = args.gds or default(f"{args.top}.gds")
    args.netlist = args.netlist or default(f"{args.top}.v")
    args.clock_sdc = args.clock_sdc or default("func_views.sdc")
    args.liberty = pairs(args.liberty, "--liberty") or (
        {corner: default(f"{args.top}_{tag}.lib") for corner, tag in TAGS.items()} if views else {})
    args.spef = pairs(args.spef, "--spef") or (
        {corner: default(f"{args.top}_{tag}.spef") for corner, tag in TAGS.items()} if views else {})
    args.sdc = pairs(args.sdc, "--sdc") or ({mode: default(f"{args.top}_{mode}.sdc") for mode in ("func", "shift")}
                                            if views else {})
    clock = {corner: [float(value) for value in values.split(",")]
             for corner, values in pairs(args.clock, "--clock").items()}
    readable = {"gds", "lef", "liberty", "netlist", "spef", "sdc"}
    only = set(args.only.split(",")) if args.only else readable
    unknown = only - readable or (set(args.liberty) | set(args.spef)) - set(TAGS)
    if unknown:
        parser.error(f"unknown {', '.join(sorted(unknown))}")
    needs_design = bool(only & {"gds", "lef", "liberty"})
    if needs_design and not args.design:
        parser.error("--design is needed to read the GDS, the LEF or the Liberty")
    session = args.netlist and args.sdc and args.spef
    given = {"gds": args.gds, "lef": args.lef, "liberty": args.liberty, "netlist": session, "spef": session,
             "sdc": session}
    absent = sorted(view for view in only if not given[view])
    if absent:
        parser.error(f"no files to read for {', '.join(absent)}; give --views or the files")
    os.makedirs(args.work, exist_ok=True)
    args.logs = {}

    # Sessions, run side by side
    sessions = {"design": design_session(args)} if needs_design else {}
    if "liberty" in only:
        for corner in args.liberty:
            if corner not in clock and corner in args.spef:
                sessions[("clock", corner)] = clock_session(args, corner)
    if only & {"netlist", "spef", "sdc"}:
        for mode in args.sdc:
            for corner in args.spef:
                sessions[(mode, corner)] = sdc_session(args, mode, corner)
    if "gds" in only:
        sessions["gds"] = gds_session(args)
    workers = max(1, len(os.sched_getaffinity(0)) // max(1, args.threads))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {}
        for key, session in sessions.items():
            name = key if isinstance(key, str) else "_".join(key)
            args.logs[key] = os.path.join(args.work, f"{name}.log")
            if session is None:
                results[key] = (None, "read_views: no Python with the klayout module\n")
                continue
            futures[pool.submit(run_session, session[0], session[1], args.logs[key])] = key
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    readings = Readings()
    design = None
    if needs_design:
        try:
            design = read_design(results["design"][1])
        except ValueError as error:
            readings.add("design", f"{args.design} not read: {error} (log {args.logs['design']})", False)
            print(f"read_views: {readings.passed} passed, {readings.failed} failed")
            return 1

    if "gds" in only:
        read_gds(readings, design, *results["gds"])
    if "lef" in only:
        read_lef(readings, args.lef, args.top, design)
    if "liberty" in only:
        for corner, path in args.liberty.items():
            if corner not in clock:
                code, text = results.get(("clock", corner), (None, ""))
                lines = tool_lines(text, f"clock_tree: {corner}:")
                insertion = figures(r"insertion ([\d.]+) ps", lines)
                mean = figures(r"^mean ([\d.]+) ps", lines)
                if insertion is None or mean is None:
                    readings.add(f"liberty {TAGS[corner]}", f"no clock tree figures (exit {code}, log "
                                 f"{args.logs.get(('clock', corner), 'none, no SPEF')})", False)
                    continue
                clock[corner] = insertion + mean
            read_liberty(readings, corner, path, args.top, design, clock[corner])
    # The netlist and each corner's SPEF are read in the first mode's session.
    first = [(mode, corner) for mode in list(args.sdc)[:1] for corner in args.spef]
    if "netlist" in only:
        read_netlist(readings, args, *results[first[0]])
    if "spef" in only:
        for mode, corner in first:
            read_parasitics(readings, corner, args, *results[(mode, corner)])
        if set(TAGS) <= set(args.spef):
            try:
                same = same_parasitics(args.spef["slow"], args.spef["fast"])
            except OSError as error:
                same = False
                print(f"read_views: spef: {error}")
            readings.add("spef", f"{os.path.basename(args.spef['slow'])} and {os.path.basename(args.spef['fast'])} "
                                 f"{'carry the same RC' if same else 'differ'}, as ASAP7 has one set of extraction rules",
                         same)
    if "sdc" in only:
        for mode in args.sdc:
            for corner in args.spef:
                read_sdc(readings, mode, corner, args, *results[(mode, corner)])

    print(f"read_views: {readings.passed} passed, {readings.failed} failed")
    return 1 if readings.failed or not readings.passed else 0


if __name__ == "__main__":
    sys.exit(main())
