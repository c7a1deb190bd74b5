import os
import sys

import odb

source, stage, destination = sys.argv[1:4]

# The bank is written again without its two hold SRAMs, as a database that
# lost macros would be. The merger is linked unchanged.
os.makedirs(os.path.join(destination, "hazard_bank"), exist_ok=True)
os.makedirs(os.path.join(destination, "merger"), exist_ok=True)
merger = os.path.join(destination, "merger", f"{stage}.odb")
if os.path.lexists(merger):
    os.remove(merger)
os.symlink(os.path.abspath(os.path.join(source, "merger", f"{stage}.odb")), merger)

database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(source, "hazard_bank", f"{stage}.odb"))
block = database.getChip().getBlock()
removed = [instance for instance in block.getInsts() if instance.getMaster().getName() == "fakeram_256x128"]
for instance in removed:
    odb.dbInst.destroy(instance)
odb.write_db(database, os.path.join(destination, "hazard_bank", f"{stage}.odb"))
print(f"hazard_bank written without {len(removed)} hold SRAMs")
sys.stdout.flush()
os._exit(0)
