"""Renames each net that shares its name with an instance, which a Verilog netlist can't hold."""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
instances = {inst.getName() for inst in block.getInsts()}
renamed = 0
for net in list(block.getNets()):
    if net.getName() in instances:
        net.rename(net.getName() + "_net")
        renamed += 1
odb.write_db(database, sys.argv[1])
print(f"net_names: {renamed} nets renamed in {sys.argv[1]}")
