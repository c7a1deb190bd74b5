import os
import sys

import odb

source, stage, destination = sys.argv[1:4]
SHARE = 0.40

# The bank is written again with 40% of its LVT logic cells on their SLVT twins,
# as an unbounded timing repair would leave it. The other levels are linked
# unchanged.
for level in ("merger", "release_unit"):
    os.makedirs(os.path.join(destination, level), exist_ok=True)
    copy = os.path.join(destination, level, f"{stage}.odb")
    if os.path.lexists(copy):
        os.remove(copy)
    os.symlink(os.path.abspath(os.path.join(source, level, f"{stage}.odb")), copy)

database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(source, "hazard_bank", f"{stage}.odb"))
block = database.getChip().getBlock()
logic = [
    instance
    for instance in block.getInsts()
    if instance.getMaster().getType() == "CORE"
    and instance.getMaster().getName().endswith("_ASAP7_75t_L")
    and not instance.isDoNotTouch()
]
wanted = int(SHARE * len(logic))
swapped = 0
for instance in logic:
    if swapped == wanted:
        break
    twin = database.findMaster(instance.getMaster().getName()[: -len("_L")] + "_SL")
    if twin is not None and instance.swapMaster(twin):
        swapped += 1

os.makedirs(os.path.join(destination, "hazard_bank"), exist_ok=True)
odb.write_db(database, os.path.join(destination, "hazard_bank", f"{stage}.odb"))
print(f"hazard_bank written with {swapped} of {len(logic)} LVT logic cells swapped to SLVT")
sys.stdout.flush()
os._exit(0)
