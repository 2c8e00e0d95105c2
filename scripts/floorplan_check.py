# Floorplan and scan targets of a placed or routed level: openroad -python -exit scripts/floorplan_check.py LEVEL DB CONFIG
import re
import sys

import odb

from layout import read_layout

# Targets of the specification for each level
UTILISATION_PCT = {"tlu_slice": 46.0, "tlu_fetch": 50.0, "tlu_fetch_r2": 56.0, "tlu_top": None, "tlu_top_r2": None}
TOP_LAYER = {"tlu_slice": "M6", "tlu_fetch": "M6", "tlu_fetch_r2": "M6", "tlu_top": "M7", "tlu_top_r2": "M7"}
OWN_CHAINS = {"tlu_slice": 4, "tlu_fetch": 4, "tlu_fetch_r2": 4, "tlu_top": 4, "tlu_top_r2": 4}
TOP_SIDES = [("clk", "north"), ("rst_n", "north"), ("m_axi_", "north"), ("flush_", "south"), ("desc_", "west"),
             ("cfg_", "east"), ("scan_", "east")]
FILL = re.compile(r"^(FILLER|DECAP)")
EAST_KEEPOUT = 0.05

level, database, config = sys.argv[1], sys.argv[2], sys.argv[3]
failures = []


def report(name, passed, text):
    print(f"floorplan_check: {name}: {'pass' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(name)


# Flow settings
settings = {}
with open(config) as file:
    for line in file:
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

db = read_layout(database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# Utilisation: cells, taps and macros by their outline over the core, fill left out
area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not FILL.match(master.getName()):
        area += master.getWidth() * master.getHeight()
utilisation = 100.0 * area / (core.dx() * core.dy())
target = UTILISATION_PCT[level]
if target is None:
    print(f"floorplan_check: utilisation: {utilisation:.1f}% (no target at this level)")
else:
    report("utilisation", utilisation <= target, f"{utilisation:.1f}% against at most {target:.0f}%")

# Macros: placed, inside the core, upright or mirrored only, no overlap
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
bad = []
for inst in macros:
    box = inst.getBBox()
    inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
    if not inst.isPlaced() or not inside or inst.getOrient() not in ("R0", "MX", "MY", "R180"):
        bad.append(f"{inst.getName()} {inst.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        one, other = macros[first].getBBox(), macros[second].getBBox()
        if one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax():
            bad.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
report("macros", not bad, f"{len(macros)} macros" + ("; " + "; ".join(bad[:10]) if bad else ""))

# Pins: sides by interface at the top, none in the eastmost 5% on the north and south edges
misplaced = []
limit = die.xMax() - EAST_KEEPOUT * die.dx()
for bterm in block.getBTerms():
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not boxes:
        misplaced.append(f"{bterm.getName()} unplaced")
        continue
    box = boxes[0]
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    distances = {"north": die.yMax() - y, "south": y - die.yMin(), "west": x - die.xMin(), "east": die.xMax() - x}
    side = min(distances, key=distances.get)
    if side in ("north", "south") and box.xMax() > limit:
        misplaced.append(f"{bterm.getName()} at x {x / dbu:.3f} beyond {limit / dbu:.3f}")
    if level.startswith("tlu_top"):
        wanted = [rule_side for prefix, rule_side in TOP_SIDES if bterm.getName().startswith(prefix)]
        if wanted and wanted[0] != side:
            misplaced.append(f"{bterm.getName()} on the {side} edge, not {wanted[0]}")
report("pins", not misplaced, f"{len(block.getBTerms())} pins" + ("; " + "; ".join(misplaced[:10]) if misplaced else ""))

# Routing layers: the flow's setting, the pins and any routed wire
layer_order = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
highest = layer_order.index(TOP_LAYER[level])
setting = settings.get("MAX_ROUTING_LAYER")
above = []
if setting is None:
    above.append(f"MAX_ROUTING_LAYER not set in {config}")
elif layer_order.index(setting) > highest:
    above.append(f"MAX_ROUTING_LAYER is {setting}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if bterm.getSigType() not in ("POWER", "GROUND") and layer_order.index(box.getTechLayer().getName()) > highest:
                above.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer_order.index(layer.getName()) > highest:
            above.append(f"net {net.getName()} on {layer.getName()}")
            break
report("layers", not above, f"signals up to {TOP_LAYER[level]}, {routed} routed nets" + ("; " + "; ".join(above[:10]) if above else ""))

# Scan chains of this level's own flops, traced from scan_in through buffers and scan flops to scan_out
def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def follow(net, seen):
    """Flops reached from a net through buffers and inverters, and whether it ends at scan_out."""
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return [], bterm.getName()
    for iterm in sinks(net):
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
            return [iterm.getInst()], None
        if re.match(r"^(BUF|INV|HB)", master) and iterm.getInst().getName() not in seen:
            seen.add(iterm.getInst().getName())
            output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0]
            if output.getNet() is not None:
                return follow(output.getNet(), seen)
    return [], None


chains = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
        continue
    length = 0
    net = bterm.getNet()
    seen = set()
    while True:
        flops, end = follow(net, seen)
        if end or not flops:
            break
        length += 1
        outputs = [iterm for iterm in flops[0].getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if not outputs or length > 1000000:
            break
        net = outputs[0].getNet()
    if length and end:
        chains.append((bterm.getName(), end, length))
for name, end, length in chains:
    print(f"floorplan_check: chain {name} -> {end}: {length} flops")
report("chains", len(chains) == OWN_CHAINS[level], f"{len(chains)} chains of this level's flops, {OWN_CHAINS[level]} wanted")

print(f"floorplan_check: {level}: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
sys.exit(1 if failures else 0)
