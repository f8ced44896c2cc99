#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION = (0.50, 0.70)     # cells, taps and SRAMs over the core; sized at 54%, and routable up to 70%
ASPECT = 1.2
CHANNEL = (12.0, 14.5)         # um between the SRAMs of a pair
CLOCK_COLUMN = 18.0            # um of open core east of the SRAM row
CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
PIN_EDGES = {
    "west": ["dec_valid", "dec_ready", "dec_first", "dec_data", "dec_error", "rst_n",
             "seed_valid", "seed_ready", "seed_first", "seed_data"],
    "north": ["smp_valid", "smp_ready", "smp_first", "smp_frame", "smp_data"],
    "east": ["clk_core", "scan_en", "scan_in", "scan_out"],
}
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GLOBAL_PLACEMENT_INTRUDERS = 0.005   # share of cells in keep-outs before legalization
BUFFERS = re.compile(r"^(BUF|HB)")


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


# DUMP

def dump(odb_path, chains_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

    drivers = {}

    def driver(net):
        if net.getId() not in drivers:
            drivers[net.getId()] = trace(net)
        return drivers[net.getId()]

    def trace(net):
        # The instance that drives a net, looking back through buffers.
        while net is not None:
            source = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    source = iterm.getInst()
            if source is None:
                terms = net.getBTerms()
                return terms[0].getName() if terms else None
            if not BUFFERS.match(source.getMaster().getName()):
                return source.getName()
            net = source.findITerm("A").getNet()
        return None

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "cells": [], "macros": [], "pins": {}, "blockages": [], "scan": {}, "supply_pins": {}}
    tech = database.getTech()
    facts["max_routing_layer"] = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName() \
        if block.getMaxRoutingLayer() > 0 else None
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                 "orient": inst.getOrient(), "status": inst.getPlacementStatus()}
        if master.isBlock():
            facts["macros"].append(entry)
        else:
            facts["cells"].append(entry)
        if master.getName().startswith("SDFH"):
            si = inst.findITerm("SI").getNet()
            se = inst.findITerm("SE").getNet()
            facts["scan"][inst.getName()] = {"si": driver(si) if si else None, "se": driver(se) if se else None}
    for bterm in block.getBTerms():
        shapes = []
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                shapes.append({"layer": shape.getTechLayer().getName(), "box": box(shape)})
        if bterm.getSigType() in ("POWER", "GROUND"):
            facts["supply_pins"][bterm.getName()] = shapes
        else:
            facts["pins"][bterm.getName()] = shapes
    for blockage in block.getBlockages():
        facts["blockages"].append({"box": box(blockage.getBBox()), "soft": blockage.isSoft()})
    facts["scan_ports"] = {}
    for bterm in block.getBTerms():
        if re.match(r"scan_out\[\d+\]$", bterm.getName()) and bterm.getNet():
            facts["scan_ports"][bterm.getName()] = driver(bterm.getNet())
    facts["chains"] = read_chains(chains_path)
    return facts


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append({"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]), "flops": []})
        else:
            chains[-1]["flops"].append(fields[0])
    return chains


# SETTINGS

def settings(outline):
    found = {}
    for path in (os.path.join(ROOT, "flow", "config.mk"), outline):
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                found[match.group(1)] = match.group(2).strip()
    text = open(os.path.join(ROOT, "rtl", "lps_pkg.sv")).read()
    found["LANES"] = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text).group(1)
    return found


# CHECKS

def check(facts):
    failures = []

    def fail(message):
        failures.append(message)

    setting = facts["settings"].get
    left, bottom, right, top = facts["core"]
    width, height = right - left, top - bottom

    # OUTLINE
    core_area = setting("CORE_AREA")
    if core_area is None or [round(float(value), 3) for value in core_area.split()] != [round(value, 3) for value in facts["core"]]:
        fail(f"core {facts['core']} is not CORE_AREA of flow/outline.mk ({core_area})")
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        fail(f"core aspect {width / height:.3f}, target {ASPECT}")
    used = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1]) for cell in facts["cells"])
    used += sum((macro["box"][2] - macro["box"][0]) * (macro["box"][3] - macro["box"][1]) for macro in facts["macros"])
    utilization = used / (width * height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"utilization {utilization:.1%}, allowed {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")

    # SRAM ROW
    srams = [macro for macro in facts["macros"] if macro["master"] == "fakeram_256x128"]
    if len(srams) != 8 or len(srams) != len(facts["macros"]):
        fail(f"{len(srams)} SRAMs and {len(facts['macros'])} macros, expected 8 SRAMs and nothing else")
    def bank(macro, store):
        tail = macro["name"][macro["name"].rfind(store) + len(store):]
        return [int(number) for number in re.findall(r"\d+", tail)]
    tree = sorted([m for m in srams if "tree_store" in m["name"]], key=lambda m: bank(m, "tree_store"))
    vector = sorted([m for m in srams if "vector_store" in m["name"]], key=lambda m: bank(m, "vector_store"))
    expected = tree + vector
    row = sorted(srams, key=lambda m: m["box"][0])
    if [m["name"] for m in row] != [m["name"] for m in expected]:
        fail("SRAMs are not in bank order from the west: " + ", ".join(m["name"] for m in row))
    for index, macro in enumerate(row):
        want = "MY" if index % 2 == 0 else "R0"
        if macro["orient"] != want:
            fail(f"{macro['name']} is {macro['orient']}, expected {want}")
        if abs(macro["box"][1] - bottom) > 1e-3:
            fail(f"{macro['name']} is not on the south edge of the core")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{macro['name']} is {macro['status']}, expected fixed")
        if macro["box"][0] < left - 1e-3 or macro["box"][2] > right + 1e-3:
            fail(f"{macro['name']} lies outside the core")
    channels = []
    if len(row) == 8:
        if abs(row[0]["box"][0] - left) > 1e-3:
            fail(f"{row[0]['name']} is not on the west edge of the core")
        for index in range(0, 8, 2):
            gap = row[index + 1]["box"][0] - row[index]["box"][2]
            planned = float(setting("LPS_PAIR_PITCH")) - 2 * (row[index]["box"][2] - row[index]["box"][0])
            if not CHANNEL[0] <= gap <= CHANNEL[1] or abs(gap - planned) > 0.01:
                fail(f"channel between {row[index]['name']} and {row[index + 1]['name']} is {gap:.2f} um, planned {planned:.2f} um")
            channels.append([row[index]["box"][2], bottom, row[index + 1]["box"][0], row[index]["box"][3]])
            if index + 2 < 8 and abs(row[index + 2]["box"][0] - row[index + 1]["box"][2]) > 1e-3:
                fail(f"{row[index + 1]['name']} and {row[index + 2]['name']} are not back to back")
        if right - row[-1]["box"][2] < CLOCK_COLUMN - 1e-3:
            fail(f"the open column east of the SRAM row is {right - row[-1]['box'][2]:.2f} um")

    # KEEP-OUTS
    hard = [blockage["box"] for blockage in facts["blockages"] if not blockage["soft"]]
    for channel in channels:
        covering = [b for b in hard if b[0] <= channel[0] + 1e-3 and b[2] >= channel[2] - 1e-3 and b[1] <= channel[1] + 1e-3]
        if not covering or max(b[3] for b in covering) < channel[1] + 0.5 * (channel[3] - channel[1]):
            fail(f"channel at x {channel[0]:.2f} has no hard placement blockage from the core edge up")
        elif max(b[3] for b in covering) > channel[3] - 2.0:
            fail(f"channel at x {channel[0]:.2f} is blocked up to its mouth")
    # Global placement leaves some overlap that legalization removes, so before
    # legalization a few cells may still stand in a keep-out.
    cells = [cell for cell in facts["cells"] if not cell["master"].startswith("TAPCELL")]
    legal = all(on_grid(cell["box"][0] - left, SITE_WIDTH) and on_grid(cell["box"][1] - bottom, ROW_HEIGHT) for cell in cells)
    intruders = []
    for cell in cells:
        x = (cell["box"][0] + cell["box"][2]) / 2
        y = (cell["box"][1] + cell["box"][3]) / 2
        for area in hard + [macro["box"] for macro in facts["macros"]]:
            if area[0] < x < area[2] and area[1] < y < area[3]:
                intruders.append(f"{cell['name']} at ({x:.2f}, {y:.2f})")
                break
    allowed = 0 if legal else int(GLOBAL_PLACEMENT_INTRUDERS * len(cells))
    if len(intruders) > allowed:
        fail(f"{len(intruders)} cells stand in keep-outs ({allowed} allowed), such as {intruders[0]}")

    # PINS
    die_left, die_bottom, die_right, die_top = facts["die"]
    sram_top = max((m["box"][3] for m in srams), default=bottom)
    def port(name):
        return re.sub(r"\[\d+\]$", "", name)
    def centre(shapes):
        b = shapes[0]["box"]
        return (b[0] + b[2]) / 2, (b[1] + b[3]) / 2
    edge_of = {name: edge for edge, names in PIN_EDGES.items() for name in names}
    for name, shapes in facts["pins"].items():
        if not shapes:
            fail(f"port {name} has no pin")
            continue
        edge = edge_of.get(port(name))
        if edge is None:
            fail(f"port {name} has no interface edge")
            continue
        x, y = centre(shapes)
        at = {"west": abs(x - die_left) < 1.0, "east": abs(x - die_right) < 1.0, "north": abs(y - die_top) < 1.0}[edge]
        if not at:
            fail(f"port {name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        for shape in shapes:
            if int(shape["layer"][1:]) > int(TOP_SIGNAL_LAYER[1:]):
                fail(f"port {name} has a pin on {shape['layer']}")
        if port(name) in ("seed_valid", "seed_ready", "seed_first", "seed_data", "scan_en", "scan_in", "scan_out") and y < sram_top:
            fail(f"port {name} is below the top of the SRAM row")
        if name == "clk_core" and y > bottom + 10.0:
            fail(f"clk_core at y {y:.2f} is not at the south-east corner")
    def span(prefix):
        ys = [centre(shapes)[1] for name, shapes in facts["pins"].items() if shapes and port(name) == prefix]
        return (min(ys), max(ys)) if ys else (None, None)
    seed_low, seed_high = span("seed_data")
    decision_low, decision_high = span("dec_data")
    reset = span("rst_n")[0]
    if None not in (seed_high, decision_low, reset) and not seed_high < reset < decision_low:
        fail("rst_n does not lie between the seed and decision pins")
    lane_count = int(setting("LANES"))
    lane_width = width / lane_count
    for name, shapes in facts["pins"].items():
        match = re.match(r"smp_data\[(\d+)\]$", name)
        if match and shapes:
            lane = int(match.group(1)) // 160
            x = centre(shapes)[0]
            if lane < lane_count and not left + lane * lane_width - 1e-3 <= x <= left + (lane + 1) * lane_width + 1e-3:
                fail(f"{name} at x {x:.2f} is not above lane {lane}")

    # ROUTING LAYERS
    if setting("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {setting('MAX_ROUTING_LAYER')}, expected {TOP_SIGNAL_LAYER}")
    if facts.get("max_routing_layer") not in (None, TOP_SIGNAL_LAYER):
        fail(f"the database routes signals up to {facts['max_routing_layer']}")
    for net in ("VDD", "VSS"):
        layers = {shape["layer"] for shape in facts["supply_pins"].get(net, [])}
        if layers != {SUPPLY_PIN_LAYER}:
            fail(f"{net} block pins are on {sorted(layers) or 'no layer'}, expected {SUPPLY_PIN_LAYER}")

    # SCAN
    flops = [cell for cell in facts["cells"] if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", cell["master"])]
    plain = [cell["name"] for cell in flops if not cell["master"].startswith("SDFH")]
    if plain:
        fail(f"{len(plain)} registers are not scan flops, such as {plain[0]}")
    chains = facts["chains"]
    if len(chains) != CHAINS:
        fail(f"{len(chains)} scan chains, expected {CHAINS}")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    listed = [flop for chain in chains for flop in chain["flops"]]
    if sorted(listed) != sorted(facts["scan"]):
        fail(f"the chains list {len(listed)} flops, the database holds {len(facts['scan'])} scan flops")
    for chain in chains:
        previous = chain["scan_in"]
        for flop in chain["flops"]:
            found = facts["scan"].get(flop)
            if found is None:
                continue
            if found["si"] != previous:
                fail(f"{flop} takes its scan input from {found['si']}, the chain list says {previous}")
                break
            previous = flop
        if facts["scan_ports"].get(chain["scan_out"]) != previous:
            fail(f"{chain['scan_out']} is driven by {facts['scan_ports'].get(chain['scan_out'])}, not {previous}")
    enables = {entry["se"] for entry in facts["scan"].values()}
    if enables != {"scan_en"}:
        fail(f"scan enables come from {sorted(str(e) for e in enables)}, expected scan_en alone")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the placed database and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("odb", nargs="?")
    parser.add_argument("chains", nargs="?")
    parser.add_argument("--dump", help="check this dump instead of a database")
    parser.add_argument("--write", help="write the dump of the database here")
    parser.add_argument("--outline", default=os.path.join(ROOT, "flow", "outline.mk"))
    args = parser.parse_args()

    if args.dump:
        facts = json.load(open(args.dump))
    elif args.odb and args.chains:
        with tempfile.TemporaryDirectory() as folder:
            path = args.write or os.path.join(folder, "facts.json")
            subprocess.run(["openroad", "-python", "-exit", "-no_init", "-no_splash", os.path.abspath(__file__),
                            "--in-openroad", args.odb, args.chains, path], check=True, stdout=subprocess.DEVNULL)
            facts = json.load(open(path))
        facts["settings"] = settings(args.outline)
        if args.write:
            json.dump(facts, open(args.write, "w"), indent=1)
    else:
        parser.error("give a database and its chain list, or --dump")

    failures = check(facts)
    for failure in failures:
        print(f"check_floorplan: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--in-openroad":
        json.dump(dump(sys.argv[2], sys.argv[3]), open(sys.argv[4], "w"))
        sys.exit(0)
    sys.exit(main())
