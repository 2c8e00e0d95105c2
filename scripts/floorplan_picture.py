# Floorplan picture of the top from the routed databases
# usage: openroad -python -exit scripts/floorplan_picture.py --top TOP.odb --top-r2 TOP_R2.odb \
#            --partition FETCH.odb --partition SLICE.odb --output floorplan.png
# for example, on the databases of a full build:
#   openroad -python -exit scripts/floorplan_picture.py \
#       --top build/flow/tlu_top/results/asap7/tlu_top/eco/6_final.odb \
#       --top-r2 build/flow/tlu_top_r2/results/asap7/tlu_top_r2/eco/6_final.odb \
#       --partition build/flow/tlu_fetch/results/asap7/tlu_fetch/base/6_final.odb \
#       --partition build/flow/tlu_slice/results/asap7/tlu_slice/eco/6_final.odb \
#       --output build/floorplan.png
import argparse
import re

import klayout.db as kdb
import klayout.lay as lay
import odb

# Pin groups in order of precedence
PIN_GROUPS = [
    ("clocks, resets", r"(^|_)(clk|rst_n)$", "*clk, *rst_n", 0x000000),
    ("AXI read port", r"^m_axi_", "m_axi_*", 0x0072B2),
    ("descriptors", r"^desc_", "desc_*", 0xE69F00),
    ("flush port", r"^flush_", "flush_*", 0x009E73),
    ("register port", r"^cfg_", "cfg_*", 0xCC79A7),
    ("scan", r"^scan_", "scan_*", 0x8C564B),
    ("other", r"", "", 0x999999),
]
CLOCK_PIN = r"(^|_)clk$"
CLOCK_FONT = 26
REGISTER_FILE = "fakeregfile_"

# Sizes in output pixels, for a picture shown at half size
WIDTH = 800
FONT = 22
SMALL_FONT = 18
TICK = 20
STROKE = 2

PARTITION_FILL = 0xE9EDF2
STRIP_COLOR = 0xD62728


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise SystemExit(f"{path}: no design read")
    return db


def microns(block, rect):
    unit = block.getDbUnitsPerMicron()
    return (rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit)


def pin_group(name):
    return next(group for group, pattern, _, _ in PIN_GROUPS if re.search(pattern, name))


def pin_side(die, box):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def register_files(path):
    db = read(path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(REGISTER_FILE):
            box = inst.getBBox()
            boxes.append((box.xMin() - die.xMin(), box.yMin() - die.yMin(), box.xMax() - die.xMin(), box.yMax() - die.yMin()))
    partition = {"master": block.getName(), "width": die.dx(), "height": die.dy(), "register_files": boxes}
    odb.dbDatabase.destroy(db)
    return partition


def place(transform, boundary, box):
    # Partition coordinates to the master's frame, then through the instance's orientation and origin
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        point = odb.Point(x + boundary.xMin(), y + boundary.yMin())
        transform.apply(point)
        corners.append((point.x(), point.y()))
    return odb.Rect(corners[0][0], corners[0][1], corners[1][0], corners[1][1])


def top_level(path, partitions):
    db = read(path)
    block = db.getChip().getBlock()
    top = {"name": block.getName(), "die": microns(block, block.getDieArea()),
           "partitions": [], "register_files": [], "pins": []}

    # Partition instances and the register files inside them
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName().startswith(REGISTER_FILE):
            top["register_files"].append(microns(block, inst.getBBox()))
            continue
        if master.getName() not in partitions:
            raise SystemExit(f"{inst.getName()}: no database given for {master.getName()}")
        partition = partitions[master.getName()]
        boundary = master.getPlacementBoundary()
        if (boundary.dx(), boundary.dy()) != (partition["width"], partition["height"]):
            raise SystemExit(f"{inst.getName()}: the {master.getName()} database is {partition['width']} x {partition['height']}, "
                             f"the top's master {boundary.dx()} x {boundary.dy()} database units")
        transform = inst.getTransform()
        outline = place(transform, boundary, (0, 0, partition["width"], partition["height"]))
        if microns(block, outline) != microns(block, inst.getBBox()):
            raise SystemExit(f"{inst.getName()}: transformed outline does not match the placed instance")
        top["partitions"].append({
            "instance": inst.getName(),
            "master": master.getName(),
            "box": microns(block, inst.getBBox()),
        })
        top["register_files"] += [microns(block, place(transform, boundary, box)) for box in partition["register_files"]]
    top["partitions"].sort(key=lambda partition: partition["instance"])

    # Signal pins with their edge and group
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                box = microns(block, box)
                top["pins"].append({"name": term.getName(), "group": pin_group(term.getName()),
                                    "side": pin_side(top["die"], box), "box": box})
    odb.dbDatabase.destroy(db)
    return top


def free_band(box, blocked):
    # Tallest horizontal band of a box that no blocked box crosses
    low, high = box[1], box[3]
    edges = sorted({low, high} | {y for other in blocked for y in (other[1], other[3]) if low < y < high})
    bands = []
    for bottom, top in zip(edges, edges[1:]):
        middle = (bottom + top) / 2
        if any(other[1] < middle < other[3] and other[0] < box[2] and other[2] > box[0] for other in blocked):
            continue
        if bands and bands[-1][1] == bottom:
            bands[-1] = (bands[-1][0], top)
        else:
            bands.append((bottom, top))
    return max(bands, key=lambda band: band[1] - band[0])


def text_width(string, size):
    # Advances of klayout's sans stroke font in text heights, measured on a rendering
    advance = {**dict.fromkeys("il.,:;'!|", 0.45), **dict.fromkeys("mwMW", 1.45), **dict.fromkeys("0123456789_", 0.95)}
    return size * sum(advance.get(character, 0.85) for character in string)


def diagonal(row):
    # Stipple row of a 45 degree hatch, two pixels wide every eight
    byte = (0b11 << row % 8 | 0b11 >> (8 - row % 8)) & 0xFF
    return byte | byte << 8


class Picture:
    # Shapes in microns on one klayout layer per style
    def __init__(self, scale):
        self.scale = scale
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("floorplan")
        self.styles = []

    def style(self, name, fill, frame=None, pattern=0):
        layer = self.layout.layer(kdb.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((name, layer, fill, fill if frame is None else frame, pattern))

    def shapes(self, name):
        return self.cell.shapes(next(layer for style, layer, *_ in self.styles if style == name))

    def box(self, name, x0, y0, x1, y1):
        self.shapes(name).insert(kdb.DBox(x0, y0, x1, y1))

    def polygon(self, name, points):
        self.shapes(name).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in points]))

    def text(self, name, string, x, y, size, align="left", vertical="bottom"):
        # Two integers would make a DTrans of a rotation and a mirror flag, so the offset is a vector
        text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        text.size = size / self.scale
        text.font = 2  # sans stroke font
        text.halign = {"left": kdb.HAlign.HAlignLeft, "center": kdb.HAlign.HAlignCenter, "right": kdb.HAlign.HAlignRight}[align]
        text.valign = {"bottom": kdb.VAlign.VAlignBottom, "center": kdb.VAlign.VAlignCenter, "top": kdb.VAlign.VAlignTop}[vertical]
        self.shapes(name).insert(text)

    def save(self, path, window):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-color", "#000000")
        index = view.show_layout(self.layout, False)
        view.cellview(index).cell = self.cell
        view.clear_layers()
        hatch = view.add_stipple("hatch", [diagonal(row) for row in range(16)], 16)

        # Layers later in the list are drawn on top
        for name, layer, fill, frame, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{layer + 1}/0@{index + 1}"
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = hatch if pattern == "hatch" else pattern
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        width = round((window[2] - window[0]) * self.scale)
        height = round((window[3] - window[1]) * self.scale)
        view.save_image_with_options(path, width, height, STROKE, 1, 0, kdb.DBox(*window), False)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the top")
    parser.add_argument("--top", required=True, help="final database of the top, revision one")
    parser.add_argument("--top-r2", required=True, help="final database of the top, revision two")
    parser.add_argument("--partition", action="append", default=[], help="final database of a partition")
    parser.add_argument("--output", required=True, help="PNG file")
    arguments = parser.parse_args()

    partitions = {}
    for path in arguments.partition:
        partition = register_files(path)
        if partition["master"] in partitions:
            raise SystemExit(f"{path}: a second database of {partition['master']}")
        partitions[partition["master"]] = partition
    top = top_level(arguments.top, partitions)
    revision_two = read(arguments.top_r2)
    block = revision_two.getChip().getBlock()
    die_r2 = microns(block, block.getDieArea())
    odb.dbDatabase.destroy(revision_two)

    die = top["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    strip = width - (die_r2[2] - die_r2[0])
    if strip <= 0:
        raise SystemExit(f"revision two is {die_r2[2] - die_r2[0]:.3f} um wide, not narrower than {width:.3f} um")

    # Legend entries: style, title and detail
    groups = [(group, prefix) for group, _, prefix, _ in PIN_GROUPS if any(pin["group"] == group for pin in top["pins"])]
    entries = [("register file", "register files", REGISTER_FILE + "*"), ("strip", "revision two", f"gives up {strip:.3f} um")]
    entries += [(group, group, prefix) for group, prefix in groups]

    # Scale from the image width: pin marks on both sides, the die and the legend column
    legend_width = max(max(text_width(title, FONT), text_width(detail, SMALL_FONT)) for _, title, detail in entries) + 1.5 * FONT
    margin = TICK + 2 * STROKE
    scale = (WIDTH - legend_width - 2 * margin - 2.5 * FONT) / width
    pixel = 1 / scale
    gap = margin * pixel
    picture = Picture(scale)

    picture.style("partition", PARTITION_FILL, 0x4D4D4D)
    picture.style("register file", 0x52627A)
    picture.style("strip", STRIP_COLOR, STRIP_COLOR, "hatch")
    picture.style("die", 0x000000, 0x000000, 1)
    for group, _, _, color in PIN_GROUPS:
        picture.style(group, color)
    picture.style("marker", 0x000000)
    picture.style("strip mark", STRIP_COLOR)

    # Text is drawn in the view's text colour. The layer's frame colour only marks each text
    # origin with a dot, and is set to the background under the text to hide it.
    picture.style("label", 0xFFFFFF, 0xFFFFFF, 1)
    picture.style("partition label", PARTITION_FILL, PARTITION_FILL, 1)

    # Die, partitions and register files
    picture.box("die", *die)
    for partition in top["partitions"]:
        picture.box("partition", *partition["box"])
    for box in top["register_files"]:
        picture.box("register file", *box)

    # Instance and master names between the register files
    for partition in top["partitions"]:
        x0, _, x1, _ = partition["box"]
        center = (x0 + x1) / 2
        low, high = free_band(partition["box"], top["register_files"])
        middle = (low + high) / 2
        instance, master = partition["instance"], partition["master"]
        if (high - low) * scale > 1.2 * (FONT + SMALL_FONT):
            picture.text("partition label", instance, center, middle + 0.15 * FONT * pixel, FONT, "center", "bottom")
            picture.text("partition label", master, center, middle - 0.15 * FONT * pixel, SMALL_FONT, "center", "top")
        else:
            first = text_width(instance + " ", FONT) * pixel
            start = center - (first + text_width(master, SMALL_FONT) * pixel) / 2
            picture.text("partition label", instance, start, middle, FONT, "left", "center")
            picture.text("partition label", master, start + first, middle, SMALL_FONT, "left", "center")

    # Revision two's strip
    picture.box("strip", die[2] - strip, die[1], die[2], die[3])

    # Pin marks outside their edge, at least one pixel wide
    tick = TICK * pixel
    for pin in top["pins"]:
        x0, y0, x1, y1 = pin["box"]
        if pin["side"] in ("north", "south"):
            half = max(x1 - x0, pixel) / 2
            center = (x0 + x1) / 2
            y = die[3] if pin["side"] == "north" else die[1] - tick
            picture.box(pin["group"], center - half, y, center + half, y + tick)
        else:
            half = max(y1 - y0, pixel) / 2
            center = (y0 + y1) / 2
            x = die[2] if pin["side"] == "east" else die[0] - tick
            picture.box(pin["group"], x, center - half, x + tick, center + half)

    # Clock pins: an arrow into the die and the pin name
    arrow = 0.6 * CLOCK_FONT * pixel
    space = 4 * pixel
    for pin in top["pins"]:
        if not re.search(CLOCK_PIN, pin["name"]):
            continue
        x0, y0, x1, y1 = pin["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if pin["side"] == "north":
            y = die[3] + gap
            picture.polygon("marker", [(x, y), (x - arrow / 2, y + arrow), (x + arrow / 2, y + arrow)])
            picture.text("label", pin["name"], x, y + arrow + space, CLOCK_FONT, "center", "bottom")
        elif pin["side"] == "south":
            y = die[1] - gap
            picture.polygon("marker", [(x, y), (x - arrow / 2, y - arrow), (x + arrow / 2, y - arrow)])
            picture.text("label", pin["name"], x, y - arrow - space, CLOCK_FONT, "center", "top")
        elif pin["side"] == "east":
            x = die[2] + gap
            picture.polygon("marker", [(x, y), (x + arrow, y - arrow / 2), (x + arrow, y + arrow / 2)])
            picture.text("label", pin["name"], x + arrow + space, y, CLOCK_FONT, "left", "center")
        else:
            x = die[0] - gap
            picture.polygon("marker", [(x, y), (x - arrow, y - arrow / 2), (x - arrow, y + arrow / 2)])
            picture.text("label", pin["name"], x - arrow - space, y, CLOCK_FONT, "right", "center")

    # Strip width under the south-east corner
    below = die[1] - gap - 6 * pixel
    picture.box("strip mark", die[2] - strip, below - STROKE * pixel, die[2], below)
    picture.box("strip mark", die[2] - strip, below - 8 * pixel, die[2] - strip + STROKE * pixel, below + 6 * pixel)
    picture.box("strip mark", die[2] - STROKE * pixel, below - 8 * pixel, die[2], below + 6 * pixel)
    picture.text("label", f"{strip:.3f} um", die[2] - strip - 6 * pixel, below, SMALL_FONT, "right", "center")

    # Caption
    caption = die[1] - gap - 2.2 * FONT * pixel
    picture.text("label", f"{top['name']} die {width:.3f} x {height:.3f} um", die[0], caption, SMALL_FONT, "left", "top")

    # Legend column east of the die
    x = die[2] + gap + FONT * pixel
    y = die[3]
    swatch = 0.9 * FONT * pixel
    for style, title, detail in entries:
        picture.box(style, x, y - swatch, x + swatch, y)
        if style == "strip":
            picture.box("die", x, y - swatch, x + swatch, y)
        picture.text("label", title, x + swatch + 0.5 * FONT * pixel, y, FONT, "left", "top")
        picture.text("label", detail, x + swatch + 0.5 * FONT * pixel, y - 1.3 * FONT * pixel, SMALL_FONT, "left", "top")
        y -= 3.2 * FONT * pixel

    left = die[0] - gap - 0.5 * FONT * pixel
    window = (left, die[1] - gap - 3.6 * FONT * pixel, left + WIDTH * pixel, die[3] + gap + 2 * CLOCK_FONT * pixel)
    picture.save(arguments.output, window)
    print(f"{arguments.output}: {top['name']} {width:.3f} x {height:.3f} um, {len(top['partitions'])} partitions, "
          f"{len(top['register_files'])} register files, {len(top['pins'])} signal pins, revision two strip {strip:.3f} um")


main()
