# Placed cells of each level by origin, and of the whole block with its four slices counted
# usage: openroad -python -exit scripts/cell_count.py LEVEL=FINAL.odb ... (tlu_slice, a fetch and a top)
# Placed cells are every instance but fill, tap cells and macros, as sign-off's placed_cells counts
# them. The origin follows the names that the flow's steps give the cells they add.
import re
import sys

import odb

# Name prefixes of cells added after synthesis, by the step that adds them
ORIGINS = [
    ("hold buffers", ("hold", "delaybuf")),
    ("clock tree", ("clkbuf", "clkload", "clock_", "register_file_clock")),
    ("port buffers", ("input", "output")),
    ("repair buffers", ("wire", "load_slew", "max_", "place", "rebuffer", "split")),
    ("scan enable tree and scan-out buffers", ("scan_enable", "scan_out_buffer")),
]
COLUMNS = ["synthesised logic and flops"] + [name for name, _ in ORIGINS]


def count(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    counts = dict.fromkeys(COLUMNS, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = inst.getName()
        origin = COLUMNS[0]
        for column, prefixes in ORIGINS:
            if re.match("(%s)" % "|".join(re.escape(p) for p in prefixes), name):
                origin = column
                break
        counts[origin] += 1
    return counts


def main(arguments):
    levels = dict(argument.split("=", 1) for argument in arguments)
    if "tlu_slice" not in levels or len(levels) < 2:
        sys.exit("cell_count: give tlu_slice=ODB and the other levels")
    table = {level: count(path) for level, path in levels.items()}
    print("level\tinstances\tplaced\t" + "\t".join(COLUMNS))
    whole = dict.fromkeys(COLUMNS, 0)
    for level, counts in table.items():
        copies = 4 if level == "tlu_slice" else 1
        for column in COLUMNS:
            whole[column] += copies * counts[column]
        print("%s\t%d\t%d\t%s" % (level, copies, sum(counts.values()),
                                  "\t".join(str(counts[column]) for column in COLUMNS)))
    print("whole block\t\t%d\t%s" % (sum(whole.values()), "\t".join(str(whole[c]) for c in COLUMNS)))


main(sys.argv[1:])
