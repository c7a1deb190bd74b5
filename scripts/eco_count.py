import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(prog="eco_count.py")
parser.add_argument("--base", required=True, help="database before the ECO")
parser.add_argument("--eco", required=True, help="database after the ECO")
parser.add_argument("--limit", type=int, default=250, help="cells added or moved, at most")
arguments = parser.parse_args(sys.argv[1:])


def cells(path):
    if not os.path.isfile(path):
        print(f"eco_count: missing input {path}: FAIL")
        sys.stdout.flush()
        os._exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        print(f"eco_count: {path} holds no design: FAIL")
        sys.stdout.flush()
        os._exit(1)
    found = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        # Fill is placed again after every ECO and is not a cell of the logic.
        if master.getType() == "CORE_SPACER":
            continue
        found[instance.getName()] = (master.getName(), instance.getLocation(), instance.getOrient())
    return found


base = cells(arguments.base)
eco = cells(arguments.eco)

# CHANGES
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
moved = []
resized = []
for name in sorted(set(base) & set(eco)):
    base_master, base_location, base_orient = base[name]
    eco_master, eco_location, eco_orient = eco[name]
    if base_location != eco_location or base_orient != eco_orient:
        moved.append(name)
    if base_master != eco_master:
        resized.append(name)

print(f"eco_count: {len(added)} added, {len(moved)} moved, {len(removed)} removed, {len(resized)} resized")
for kind, names in (("added", added), ("moved", moved), ("removed", removed), ("resized", resized)):
    for name in names[:20]:
        print(f"  {kind} {name}")
    if len(names) > 20:
        print(f"  {kind}: {len(names) - 20} more")

changed = len(added) + len(moved)
verdict = "PASS" if changed <= arguments.limit else "FAIL"
print(f"eco_count: {changed} cells added or moved against at most {arguments.limit}: {verdict}")
# OpenROAD prints a traceback for SystemExit, so the script leaves through os._exit
sys.stdout.flush()
os._exit(0 if verdict == "PASS" else 1)
