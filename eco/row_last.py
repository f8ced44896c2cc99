import json
import os
import re
import sys

import odb
from openroad import Design, Tech

base = os.environ["LPS_ECO_BASE"]
nets_file = os.environ["LPS_ECO_NETS"]
out = os.environ["LPS_ECO_OUT"]
threads = os.environ.get("LPS_ECO_THREADS", "4")
layers = ["M2", "M3", "M4"]
margin = 10000


def fail(message):
    print(f"eco: {message}")
    sys.exit(1)


def note(line):
    print(f"eco: {line}")
    with open(os.path.join(out, "edit.txt"), "a") as text:
        text.write(line + "\n")


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(),
                                   x + box.xMax(), y + box.yMax(), False))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax(), True))
    return shapes


def overlaps(a, b):
    return a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3]


open(os.path.join(out, "edit.txt"), "w").close()
with open(nets_file) as text:
    found = json.load(text)

# RELEASE 1.2 DATABASE
tech = Tech()
design = Design(tech)
design.readDb(base)
block = design.getBlock()
db = block.getDataBase()

flop = block.findInst(re.sub(r"([\[\]])", r"\\\1", found["seed_data_58"]["flop"]))
if flop is None:
    fail(f"no flop {found['seed_data_58']['flop']} in the database")
d_pin = flop.findITerm("D")
old_d = d_pin.getNet()
if old_d.getName() != found["seed_data_58"]["d_net"]:
    fail(f"the D pin of the flop is on {old_d.getName()}, not on {found['seed_data_58']['d_net']}")
flop_x, flop_y = flop.getLocation()
note(f"flop {flop.getName()} {flop.getMaster().getName()} at {flop_x} {flop_y}")

start = found["start_packet"]
row_end = found["head_row_end"]
if start["polarity"] != "direct":
    fail("start_packet is found only inverted, which this edit does not take")
if row_end["net"] is not None or list(row_end["polarity"]) != ["direct", "direct"]:
    fail("head_row_end is not the OR of two direct nets, which this edit does not take")


def distance_to_flop(net):
    return min(abs(i.getInst().getLocation()[0] - flop_x) + abs(i.getInst().getLocation()[1] - flop_y)
               for i in net.getITerms())


# Of the nets that carry start_packet, the one with a pin nearest the flop.
candidates = []
for name in [start["net"]] + start["equivalent"]:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the database")
    candidates.append((distance_to_flop(net), name, net))
    note(f"start_packet on {name}, a pin {candidates[-1][0] / 1000:.3f} um from the flop")
start_net = min(candidates)[2]
row_end_nets = [block.findNet(name) for name in row_end["or_of"]]
if None in row_end_nets:
    fail(f"a net of {row_end['or_of']} is not in the database")

# SITE
# The new cell replaces a run of fill cells in the rows next to the flop
# whose widths add up to exactly its own, so no gap is left and no other
# cell moves. It takes the threshold voltage of the fill it replaces, so the
# implant shapes of the row stay as they were. The router must reach the
# cell's pins from M2 without touching other nets' wires, so the site with
# the fewest of them over any one pin is taken, and the nearest of those.
width = db.findMaster("AO221x1_ASAP7_75t_R").getWidth()
search = (flop_x - 8000, flop_y - 1400, flop_x + 8000, flop_y + 1400)
pin_layers = {"M1", "V1", "M2"}
shapes_of = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        shapes_of[net.getName()] = wire_shapes(net)
nearby = [shape[1:5] for shapes in shapes_of.values() for shape in shapes
          if shape[0].getName() in pin_layers and overlaps(shape[1:5], search)]

rows = {}
for inst in block.getInsts():
    if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()):
        continue
    x, y = inst.getLocation()
    if abs(y - flop_y) <= 1080 and abs(x - flop_x) <= 6000:
        rows.setdefault(y, []).append((x, inst.getMaster().getWidth(), inst))

# The pins' boxes at a candidate site are read from a trial cell.
trial = odb.dbInst_create(block, db.findMaster("AO221x1_ASAP7_75t_R"), "eco_row_last_trial")
signal_pins = ["A1", "A2", "B1", "B2", "C", "Y"]


def pin_cover(x, y, orient):
    trial.setOrient(orient)
    trial.setLocation(x, y)
    cover = []
    for pin in signal_pins:
        box = trial.findITerm(pin).getBBox()
        area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        cover.append(sum(1 for shape in nearby if overlaps(shape, area)))
    return max(cover)


runs = []
for y, fills in rows.items():
    fills.sort(key=lambda fill: fill[0])
    for first in range(len(fills)):
        x0 = fills[first][0]
        end = x0
        members = []
        for x, fill_width, inst in fills[first:]:
            if x != end or end - x0 > width:
                break
            members.append(inst)
            end = x + fill_width
            if end - x0 == width:
                vts = {re.search(r"_ASAP7_75t_([A-Z]+)$", m.getMaster().getName()).group(1) for m in members}
                if len(vts) == 1:
                    cover = pin_cover(x0, y, members[0].getOrient())
                    runs.append((cover, abs(x0 - flop_x) + abs(y - flop_y), x0, y, members, vts.pop()))
                break
odb.dbInst_destroy(trial)
if not runs:
    fail("no run of fill cells of the cell's width with one threshold voltage near the flop")
runs.sort(key=lambda run: (run[0], run[1]))
for run in runs[:6]:
    note(f"site ({run[2]} {run[3]}): {run[1] / 1000:.3f} um from the flop, "
         f"at most {run[0]} wires of other nets on M1, V1 or M2 over a pin")
cover, distance, x0, y, members, vt = runs[0]

# EDIT
# The old next state of bit 58 is 0 whenever start_packet is high, so
# D = old D | (start_packet & head_row_end). head_row_end is the OR of its
# two halves, which the AO221 takes as two product terms with start_packet.
# The old D net goes on C, the single-input term, as it arrives last.
orient = members[0].getOrient()
removed = [f"{m.getName()} ({m.getMaster().getName()})" for m in members]
for inst in members:
    odb.dbInst_destroy(inst)
master = db.findMaster(f"AO221x1_ASAP7_75t_{vt}")
gate = odb.dbInst_create(block, master, "eco_row_last_gate")
gate.setOrient(orient)
gate.setLocation(x0, y)
gate.setPlacementStatus("PLACED")
note(f"cell {gate.getName()} {master.getName()} at {x0} {y} {orient}, {distance / 1000:.3f} um from the flop, "
     f"in place of {', '.join(removed)}")

new_d = odb.dbNet_create(block, "eco_row_last_d")
d_pin.disconnect()
gate.findITerm("A1").connect(start_net)
gate.findITerm("A2").connect(row_end_nets[0])
gate.findITerm("B1").connect(start_net)
gate.findITerm("B2").connect(row_end_nets[1])
gate.findITerm("C").connect(old_d)
gate.findITerm("Y").connect(new_d)
d_pin.connect(new_d)
design.evalTclString("global_connect")
for iterm in gate.getITerms():
    if iterm.getNet() is None:
        fail(f"{gate.getName()}/{iterm.getMTerm().getName()} is left unconnected")

# A net that only gains a load keeps its wires, and the new branch is routed
# to them. The old D net loses its flop pin, so its wires go and it is routed
# again, as is the new D net.
if old_d.getWire() is not None:
    odb.dbWire_destroy(old_d.getWire())
whole = [old_d.getName(), new_d.getName()]
branches = [(start_net.getName(), ["A1", "B1"]), (row_end_nets[0].getName(), ["A2"]), (row_end_nets[1].getName(), ["B2"])]
note(f"route whole {' '.join(whole)}")
for name, pins in branches:
    note(f"route branch {name} {' '.join(gate.getName() + '/' + pin for pin in pins)}")
edited = os.path.join(out, "edited.odb")
odb.write_db(db, edited)

# SCRATCH COPY
# The router works on a copy that holds only the cells and wires near the
# edit. The other nets there stay as obstructions, so their wires are never
# touched, and a net that gains a load is joined at one of its own wires,
# which stands in the copy as a pin.
gate_pins = [gate.findITerm(pin) for name, pins in branches for pin in pins]
gate_pin_names = {gate.getName() + "/" + pin for name, pins in branches for pin in pins}
joins = {}
for name, pins in branches:
    net = block.findNet(name)
    x, y = center(gate.findITerm(pins[0]).getBBox())
    best = None
    for layer, x1, y1, x2, y2, segment in wire_shapes(net):
        if not segment or layer.getName() not in layers:
            continue
        distance = max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)
        if best is None or distance < best[0]:
            best = (distance, layer, x1, y1, x2, y2)
    if best is None:
        fail(f"{name} has no wire on {', '.join(layers)}")
    joins[name] = best[1:]
    note(f"join {name} at its {best[1].getName()} wire ({best[2]} {best[3]}) ({best[4]} {best[5]}), "
         f"{best[0] / 1000:.3f} um from {gate.getName()}/{pins[0]}")

points = [center(i.getBBox()) for name in whole for i in block.findNet(name).getITerms()
          if i.getSigType() not in ("POWER", "GROUND")]
points += [center(i.getBBox()) for i in gate_pins]
points += [((j[1] + j[3]) // 2, (j[2] + j[4]) // 2) for j in joins.values()]
window = (min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
          max(p[0] for p in points) + margin, max(p[1] for p in points) + margin)
note(f"window ({window[0]} {window[1]}) ({window[2]} {window[3]})")

held = 0
obstructions = 0
for net in list(block.getNets()):
    name = net.getName()
    if net.getSigType() in ("POWER", "GROUND") or name in whole:
        continue
    join = joins.get(name)
    for layer, x1, y1, x2, y2, segment in shapes_of.get(name, []):
        if join is not None and (layer, x1, y1, x2, y2) == join:
            continue
        if overlaps((x1, y1, x2, y2), window):
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
            obstructions += 1
    if join is not None:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        for iterm in list(net.getITerms()):
            if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in gate_pin_names:
                iterm.disconnect()
        bterm = odb.dbBTerm_create(net, f"eco_join_{name}")
        bterm.setIoType("INPUT")
        bpin = odb.dbBPin_create(bterm)
        layer, x1, y1, x2, y2 = join
        odb.dbBox_create(bpin, layer, x1, y1, x2, y2)
        bpin.setPlacementStatus("FIRM")
    else:
        odb.dbNet_destroy(net)
        held += 1
cells = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window):
        odb.dbInst_destroy(inst)
        cells += 1
note(f"{held} other nets held, {obstructions} of their shapes in the window stand as obstructions, "
     f"{cells} cells outside it left out of the copy")

# ROUTE
# The guides of the release 1.2 route reach M5 and above, so they go.
for name in whole + [name for name, pins in branches]:
    block.findNet(name).clearGuides()
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {layers[0]}-{layers[-1]}")
design.evalTclString("global_route -verbose")

# The global router still puts a few guides on M5 and M6 in this copy. Each
# goes down to the nearest held layer of its direction (M3 or M4), so that
# the detailed router keeps to M2 to M4.
tech_layers = block.getDataBase().getTech()
lower = {"M5": "M3", "M6": "M4", "M7": "M3"}
for name in whole + [name for name, pins in branches]:
    net = block.findNet(name)
    moved = 0
    for guide in list(net.getGuides()):
        if guide.getLayer().getName() in lower:
            layer = tech_layers.findLayer(lower[guide.getLayer().getName()])
            odb.dbGuide_create(net, layer, layer, guide.getBox(), guide.isCongested())
            odb.dbGuide_destroy(guide)
            moved += 1
    guides = sorted({guide.getLayer().getName() for guide in net.getGuides()})
    note(f"guides of {name} on {' '.join(guides)}, {moved} moved down")
drc = os.path.join(out, "route_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {drc} -verbose 1")
if not os.path.exists(drc):
    fail(f"the router wrote no report {drc}")
with open(drc) as text:
    violations = sum(1 for line in text if line.startswith("violation type"))
note(f"router violations {violations}")
if violations:
    fail(f"the router left {violations} violations, see {drc}")

# COPY THE NEW WIRES
# The edited database takes the routed wires of the edit's nets, read from
# the copy's DEF. A net that gained a load keeps its old wire and gets the
# branch appended.
scratch_def = os.path.join(out, "scratch.def")
design.evalTclString(f"write_def {scratch_def}")
routed = {}
with open(scratch_def) as text:
    section = False
    current = None
    for line in text:
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            section = False
        elif section:
            words = line.split()
            if words and words[0] == "-":
                current = words[1].replace("\\", "")
                routed[current] = []
            elif current is not None:
                routed[current] += words

target_db = odb.dbDatabase_create()
odb.read_db(target_db, edited)
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def via_in_target(name):
    via = target_tech.findVia(name)
    if via is not None:
        return via, True
    via = target.findVia(name)
    if via is not None:
        return via, False
    source = block.findVia(name)
    if source is None:
        fail(f"via {name} is neither in the technology nor in the copy")
    via = odb.dbVia_create(target, name)
    for box in source.getBoxes():
        odb.dbBox_create(via, target_tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    note(f"via {name} added to the block")
    return via, False


for name in whole + [name for name, pins in branches]:
    words = routed.get(name, [])
    if "ROUTED" not in words:
        fail(f"{name} was not routed")
    net = target.findNet(name)
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    used = set()
    position = words.index("ROUTED")
    last = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW"):
            layer = target_tech.findLayer(words[position + 1])
            used.add(layer.getName())
            encoder.newPath(layer, "ROUTED")
            last = None
            position += 2
        elif word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            last = (x, y)
            position = close + 1
        elif word == "RECT":
            values = [int(value) for value in words[position + 2:position + 6]]
            encoder.addRect(*values)
            position += 7
        elif word in (";", "+") or word.startswith("USE") or word == "SIGNAL":
            position += 1
        else:
            via, from_tech = via_in_target(word)
            used.update(box.getTechLayer().getName() for box in via.getBoxes())
            if from_tech:
                encoder.addTechVia(via)
            else:
                encoder.addVia(via)
            position += 1
    encoder.end()
    note(f"routed {name} on {' '.join(sorted(used))}")

odb.write_db(target_db, os.path.join(out, "routed.odb"))
