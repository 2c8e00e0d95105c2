# Floorplan and scan targets of a placed or routed level: openroad -python -exit scripts/floorplan_check.py LEVEL DB CONFIG
import os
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


# Flow settings, with those of the files that the configuration includes (the partitions' shared
# settings; revision two's configuration includes revision one's), read where each include
# stands. Make's $(dir ...), $(abspath ...) and variables already set are expanded in an include.
settings = {"DESIGN_CONFIG": os.path.abspath(config)}


def expand(text, depth=0):
    reference = re.compile(r"\$\(([^()$]*)\)")
    while True:
        found = reference.search(text)
        if not found:
            return text
        inner = found.group(1).strip()
        if inner.startswith("dir "):
            value = os.path.dirname(inner[4:].strip()) + "/"
        elif inner.startswith("abspath "):
            value = os.path.abspath(inner[8:].strip())
        elif inner in settings and depth < 20:
            value = expand(settings[inner], depth + 1)
        else:
            raise KeyError(inner)
        text = text[:found.start()] + value + text[found.end():]


def read_settings(path):
    with open(path) as file:
        for line in file:
            included = re.match(r"\s*-?include\s+(.*?)\s*$", line)
            if included:
                try:
                    name = expand(included.group(1))
                except KeyError as unknown:
                    sys.exit(f"floorplan_check: {level}: FAIL: cannot follow '{line.strip()}' in {path}: {unknown} is not set")
                if not os.path.exists(name):
                    sys.exit(f"floorplan_check: {level}: FAIL: cannot follow '{line.strip()}' in {path}: no {name}")
                read_settings(name)
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)


read_settings(config)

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
# The keep-out holds from the start, that is on revision one's outline: revision two's north and
# south pins keep revision one's coordinates (scripts/pin_compare.py), and its die ends where
# revision one's keep-out began, so there they must only lie inside the die.
misplaced = []
limit = die.xMax() - EAST_KEEPOUT * die.dx()
if level == "tlu_top_r2":
    limit = die.xMax()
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

# Scan chains of this level's own flops
# Hold repair puts buffers and delay cells between a flop and the next scan input, and a flop's
# output also feeds its logic through inverters, so every sink through them is followed.
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def stops_after(nets):
    """Scan inputs, partition pins and scan outputs reached from nets through buffers and inverters."""
    stops = []
    seen = {net.getName() for net in nets}
    while nets:
        net = nets.pop()
        stops += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.getMTerm().getName() == "SI" and master.getName().startswith("SDF"):
                stops.append(inst)
            elif master.isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
                stops.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif PASS_THROUGH.match(master.getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and output.getNet().getName() not in seen:
                        seen.add(output.getNet().getName())
                        nets.append(output.getNet())
    return stops


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


chains = []
partition_feeds = []
broken = []
on_chains = set()
scan_inputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in") and bterm.getNet() is not None]
for bterm in sorted(scan_inputs, key=lambda term: [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", term.getName())]):
    flops = []
    nets = [bterm.getNet()]
    while True:
        stops = stops_after(nets)
        last = flops[-1].getName() if flops else bterm.getName()
        if not stops:
            broken.append(f"{bterm.getName()} ends after {last}")
            break
        if len(stops) > 1:
            broken.append(f"{bterm.getName()} forks after {last} into {len(stops)} scan inputs")
            break
        stop = stops[0]
        if isinstance(stop, str) and stop.startswith("scan_out"):
            chains.append((bterm.getName(), stop, len(flops)))
            break
        if isinstance(stop, str):
            partition_feeds.append((bterm.getName(), stop, len(flops)))
            break
        if stop.getName() in on_chains:
            broken.append(f"{bterm.getName()} comes back to {stop.getName()}")
            break
        on_chains.add(stop.getName())
        flops.append(stop)
        nets = output_nets(stop)
for name, end, length in chains:
    print(f"floorplan_check: chain {name} -> {end}: {length} flops")
if partition_feeds:
    print(f"floorplan_check: {len(partition_feeds)} scan inputs lead to partitions' chains, through "
          f"{sum(length for _, _, length in partition_feeds)} flops of this level")
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
report("chains", len(chains) == OWN_CHAINS[level] and not broken and len(on_chains) == scan_flops,
       f"{len(chains)} chains of this level's flops, {OWN_CHAINS[level]} wanted; "
       f"{len(on_chains)} of {scan_flops} scan flops on chains" + ("; " + "; ".join(broken[:10]) if broken else ""))

print(f"floorplan_check: {level}: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
sys.exit(1 if failures else 0)
