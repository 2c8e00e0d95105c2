# Widths of the plain channels between partitions: openroad -python -exit scripts/channel_width.py DB [LIMIT_UM]
import sys

from layout import read_layout

database = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0

db = read_layout(database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    sys.exit(f"channel_width: no macros in {database}")

# A plain channel lies between two copies of one partition, or between a partition and the west
# edge, or between the fetch partition and the east edge. The other gaps are the strips, which
# hold the top's logic. Beside the slices the channel ends where the rows end, because the
# eastmost 5% of the first revision is kept free of cells for the neighbour that the second
# revision gives it to.
rows_east = max((row.getBBox().xMax() for row in block.getRows()), default=None)
channels = []
for one in macros:
    box = one.getBBox()
    for other in macros:
        if other is one or other.getMaster().getName() != one.getMaster().getName():
            continue
        near = other.getBBox()
        overlap_x = min(box.xMax(), near.xMax()) - max(box.xMin(), near.xMin())
        overlap_y = min(box.yMax(), near.yMax()) - max(box.yMin(), near.yMin())
        if overlap_x > 0 and near.yMin() >= box.yMax():
            between = [m for m in macros if m.getBBox().yMin() >= box.yMax() and m.getBBox().yMax() <= near.yMin()
                       and min(box.xMax(), m.getBBox().xMax()) > max(box.xMin(), m.getBBox().xMin())]
            if not between:
                channels.append((f"{one.getName()} to {other.getName()}", near.yMin() - box.yMax()))
        if overlap_y > 0 and near.xMin() >= box.xMax():
            channels.append((f"{one.getName()} to {other.getName()}", near.xMin() - box.xMax()))
    channels.append((f"west edge to {one.getName()}", box.xMin() - die.xMin()))
    if one.getMaster().getName().startswith("tlu_fetch"):
        channels.append((f"{one.getName()} to east edge", die.xMax() - box.xMax()))
    if one.getMaster().getName().startswith("tlu_slice") and rows_east is not None and rows_east > box.xMax():
        channels.append((f"{one.getName()} to the rows' east end", rows_east - box.xMax()))

failed = 0
for name, width in channels:
    wide = width / dbu > limit
    failed += wide
    print(f"channel_width: {name}: {width / dbu:.3f} um{' (over ' + str(limit) + ' um)' if wide else ''}")
print(f"channel_width: {'FAIL' if failed else 'PASS'}: {len(channels)} plain channels, {failed} over {limit} um")
sys.exit(1 if failed else 0)
