# ------------------------------------------------------------------
# layout_boxes.py: cell, macro and wire boxes by unit
# ------------------------------------------------------------------

# Run as: openroad -python -exit scripts/layout_boxes.py, with BFD_ODB,
# BFD_BOXES (the text list written), BFD_WIRES (1 for routed wires)
# and, at the top, BFD_ENGINE_ODB for the engines' own cells.
import os
import re
import sys
from collections import Counter

import odb

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

ENGINE_UNITS = [
    ("syndrome", "syndrome array"),
    ("rotators", "row selects and rotators"),
    ("scoring", "scoring and compressor trees"),
    ("sequencer", "sequencer and slots"),
    ("egress", "ring and egress"),
    ("other", "other (load writer, clock, ports)"),
]

TOP_UNITS = [
    ("dispatch", "dispatch"),
    ("stations", "spine stations"),
    ("return", "return"),
    ("statistics", "statistics"),
    ("ring", "ring master"),
    ("other", "other (configuration, reset, clock, ports)"),
]

# First match wins. Names are the netlist's, with the hierarchy joined
# by dots. Registers of the other units are named too, so that their
# logic is not taken by a neighbour.
ENGINE_NAMES = [
    (r"u_decoder\.syndrome_array\.", "syndrome"),
    (r"u_decoder\.(score|commit)_select", "syndrome"),
    (r"u_decoder\.(read_select|read_shift_digits|score_inverse_digits"
     r"|commit_inverse_digits)", "rotators"),
    (r"u_decoder\.(sequencer|column_table|table_|issue_)", "sequencer"),
    (r"u_decoder\.\w+_(operation|column|rows|inverse_shift)\b", "sequencer"),
    (r"u_decoder\.", "scoring"),
    (r"u_(slot_manager|memory_select)\.", "sequencer"),
    (r"u_(ring_node|counters|egress)\.", "egress"),
    (r"(u_load_writer\.|u_root_gate\.|core_rst|spare_|g_decision_ram)", "other"),
]

TOP_NAMES = [
    (r"u_dispatch\.", "dispatch"),
    (r"(u_load_middle|g_station\\?\[\d\\?\]\.|u_return_middle|u_return_south)",
     "stations"),
    (r"u_return\.", "return"),
    (r"u_statistics\.", "statistics"),
    (r"u_ring_master\.", "ring"),
    (r"(u_config|u_reset)\.", "other"),
]

# Clock tree cells carry the name of the gated clock that they drive
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clock_clone|delaybuf)")

# Row selects and rotators have no registers of their own. Their cells
# are found from the shift digit and row select registers instead.
ROTATOR_CONTROLS = [
    (r"u_decoder\.read_select\\?\[(\d+)\\?\]", "read", 16),
    (r"u_decoder\.read_shift_digits\\?\[(\d+)\\?\]", "read", 12),
    (r"u_decoder\.score_inverse_digits\\?\[(\d+)\\?\]", "score", 12),
    (r"u_decoder\.commit_inverse_digits\\?\[(\d+)\\?\]", "commit", 12),
]

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_INPUTS = {"D", "ENA"}


def fail(message):
    print("FAIL layout_boxes: " + message)
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail("no block in " + path)
    return db.getChip().getBlock()


def match_unit(name, table):
    find = re.search if CLOCK_TREE.match(name) else re.match
    for pattern, unit in table:
        if find(pattern, name):
            return unit
    return None


# ------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------

class Graph:
    def __init__(self, block):
        self.cells = []
        self.is_register = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() == "BLOCK" or PHYSICAL.match(master.getName()):
                continue
            self.cells.append(inst)
            pins = {mterm.getName() for mterm in master.getMTerms()}
            self.is_register[inst] = "CLK" in pins
            self.inputs[inst] = []
            self.outputs[inst] = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() not in ("SIGNAL", "RESET", "SCAN"):
                    continue
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    self.outputs[inst].append(net)
                    self.drivers[net] = inst
                elif iterm.isInputSignal():
                    if pin == "CLK" or (self.is_register[inst] and pin not in REGISTER_INPUTS):
                        continue
                    self.inputs[inst].append(net)
                    self.loads.setdefault(net, []).append(inst)

    def driver_cells(self, inst):
        found = []
        for net in self.inputs[inst]:
            driver = self.drivers.get(net)
            if driver is not None and not self.is_register[driver]:
                found.append(driver)
        return found

    def load_cells(self, inst):
        found = []
        for net in self.outputs[inst]:
            for load in self.loads.get(net, []):
                if not self.is_register[load]:
                    found.append(load)
        return found


def spread(graph, units, order, step):
    # Breadth-first from every labelled cell, one logic level at a time.
    # A cell reached by several units in one level takes the majority.
    frontier = [inst for inst in graph.cells if inst in units]
    while frontier:
        votes = {}
        for inst in frontier:
            for neighbour in step(inst):
                if neighbour not in units:
                    votes.setdefault(neighbour, Counter())[units[inst]] += 1
        frontier = []
        for inst, counter in votes.items():
            best = max(counter.values())
            units[inst] = min((unit for unit in counter if counter[unit] == best), key=order.index)
            frontier.append(inst)


def find_rotators(graph, units):
    groups = {}
    for inst in graph.cells:
        if not graph.is_register[inst]:
            continue
        for pattern, name, width in ROTATOR_CONTROLS:
            found = re.match(pattern, inst.getName())
            if found:
                groups[inst] = (name, int(found.group(1)) // width)

    # Control nets through buffer and inverter trees
    control = {}
    frontier = list(groups)
    while frontier:
        following = []
        for inst in frontier:
            for net in graph.outputs[inst]:
                control[net] = groups[inst]
                for load in graph.loads.get(net, []):
                    if load not in groups and not graph.is_register[load] and len(graph.inputs[load]) == 1:
                        groups[load] = groups[inst]
                        following.append(load)
        frontier = following

    # Cells that a control net steers, then cells fed only by those of
    # one rotator or select (the OR of the AND-OR terms). Four passes
    # cover the OR tree of a 16:1 row select.
    found = {}
    for inst in graph.cells:
        if inst in units or graph.is_register[inst] or len(graph.inputs[inst]) < 2:
            continue
        steered = {control[net] for net in graph.inputs[inst] if net in control}
        if len(steered) == 1:
            found[inst] = steered.pop()
    for _ in range(4):
        added = {}
        for inst in graph.cells:
            if inst in units or inst in found or graph.is_register[inst]:
                continue
            drivers = graph.driver_cells(inst)
            if len(drivers) < 2 or len(drivers) != len(graph.inputs[inst]):
                continue
            owners = {found.get(driver) for driver in drivers}
            if len(owners) == 1 and None not in owners:
                added[inst] = owners.pop()
        if not added:
            break
        found.update(added)
    for inst in list(found) + [inst for inst in groups if inst not in units]:
        units[inst] = "rotators"
    return len(found)


def label(block, units_list, names):
    graph = Graph(block)
    order = [unit for unit, _ in units_list]
    units = {}

    # Registers and named cells, then cells that drive a named net
    for inst in graph.cells:
        unit = match_unit(inst.getName(), names)
        if unit is not None:
            units[inst] = unit
    for inst in graph.cells:
        if inst in units:
            continue
        for net in graph.outputs[inst]:
            unit = match_unit(net.getName(), names)
            if unit is not None:
                units[inst] = unit
                break

    rotators = 0
    if names is ENGINE_NAMES:
        rotators = find_rotators(graph, units)

    # Logic takes the unit of the registers that it feeds, and logic
    # that feeds only macros or ports takes the unit that drives it
    spread(graph, units, order, graph.driver_cells)
    spread(graph, units, order, graph.load_cells)
    for inst in graph.cells:
        units.setdefault(inst, "other")
    counts = Counter(units.values())
    print("layout_boxes: %s %d cells, %s" % (block.getName(), len(graph.cells),
          " ".join("%s=%d" % (unit, counts[unit]) for unit in order)))
    if rotators:
        print("layout_boxes: %d row select and rotator cells found by structure" % rotators)
    return graph.cells, units


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def transform(box, orient, origin):
    x0, y0, x1, y1 = box
    ox, oy = origin
    if orient == "R0":
        return (ox + x0, oy + y0, ox + x1, oy + y1)
    if orient == "MY":
        return (ox - x1, oy + y0, ox - x0, oy + y1)
    if orient == "MX":
        return (ox + x0, oy - y1, ox + x1, oy - y0)
    if orient == "R180":
        return (ox - x1, oy - y1, ox - x0, oy - y0)
    fail("orientation %s not drawn" % orient)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def um(values, dbu):
    return " ".join("%.3f" % (value / dbu) for value in values)


def compose(inner, outer):
    flips = {"R0": (1, 1), "MY": (-1, 1), "MX": (1, -1), "R180": (-1, -1)}
    if inner not in flips or outer not in flips:
        fail("orientation %s in %s not drawn" % (inner, outer))
    product = (flips[inner][0] * flips[outer][0], flips[inner][1] * flips[outer][1])
    return [name for name, value in flips.items() if value == product][0]


labelled = {}


def cell_lines(block, units_list, names, prefix, orient, origin, dbu):
    if block.getName() not in labelled:
        labelled[block.getName()] = label(block, units_list, names)
    cells, units = labelled[block.getName()]
    lines = []
    for inst in cells:
        box = transform(rect(inst.getBBox()), orient, origin)
        lines.append("cell %s%s %s" % (prefix, units[inst], um(box, dbu)))
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK" and inst.getMaster().getName() != "bfd_engine":
            box = transform(rect(inst.getBBox()), orient, origin)
            lines.append("macro %s %s %s %s" % (inst.getName().replace("\\", ""),
                         inst.getMaster().getName(), compose(inst.getOrient(), orient), um(box, dbu)))
    return lines


def wire_lines(block, dbu, top_layer):
    lines = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    continue
                layer = item.getTechLayer()
                if layer.getRoutingLevel() > top_layer:
                    continue
                lines.append("wire %s %s" % (layer.getName(), um(rect(item.getBox()), dbu)))
    return lines


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

block = read_block(os.environ["BFD_ODB"])
dbu = block.getDefUnits()
die = rect(block.getDieArea())
output = ["level %s" % block.getName(), "die %s" % um(die, dbu),
          "note cells from %s" % os.environ["BFD_ODB"]]
blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "bfd_engine"]

if block.getName() == "bfd_engine":
    output += ["unit %s %s" % unit for unit in ENGINE_UNITS]
    output += cell_lines(block, ENGINE_UNITS, ENGINE_NAMES, "", "R0", (0, 0), dbu)
elif block.getName() == "bfd_top":
    if len(blocks) != 4:
        fail("%d engine placements, expected 4" % len(blocks))
    output += ["unit %s %s" % unit for unit in TOP_UNITS]
    output += ["unit engine.%s %s" % unit for unit in ENGINE_UNITS]
    output += cell_lines(block, TOP_UNITS, TOP_NAMES, "", "R0", (0, 0), dbu)

    # Engine cells in each placement
    engine = read_block(os.environ.get("BFD_ENGINE_ODB", ""))
    output.append("note engine cells from %s" % os.environ["BFD_ENGINE_ODB"])
    if engine.getDefUnits() != dbu:
        fail("engine and top database units differ")
    for inst in blocks:
        origin = (inst.getOrigin()[0], inst.getOrigin()[1])
        output.append("block %s %s %s %s %s" % (inst.getName(), inst.getMaster().getName(),
                      inst.getOrient(), um(rect(inst.getBBox()), dbu), um(origin, dbu)))
        output += cell_lines(engine, ENGINE_UNITS, ENGINE_NAMES, "engine.",
                             inst.getOrient(), origin, dbu)
else:
    fail("unknown level " + block.getName())

# Signal routing only, so that the power grid stays hidden
if os.environ.get("BFD_WIRES") == "1":
    wires = wire_lines(block, dbu, 7)
    if not wires:
        fail("no routed wires in " + os.environ["BFD_ODB"])
    if blocks:
        output.append("note wires of the top only, the engines' own wiring not drawn")
    output += wires

with open(os.environ["BFD_BOXES"], "w") as stream:
    stream.write("\n".join(output) + "\n")
print("layout_boxes: wrote %s, %d lines" % (os.environ["BFD_BOXES"], len(output)))
