import argparse
import os
import sys

import odb

TARGETS = {"hazard_bank": 52.0, "merger": 54.0}

parser = argparse.ArgumentParser(prog="utilization.py")
parser.add_argument("--root", default="build")
parser.add_argument("--stage", default="9_final")
parser.add_argument("--band", type=float, default=1.0, help="points either side of the target")
arguments = parser.parse_args(sys.argv[1:])

failed = False
for level, target in TARGETS.items():
    path = os.path.join(arguments.root, level, arguments.stage + ".odb")
    if not os.path.isfile(path):
        print(f"utilization {level}: missing input {path}: FAIL")
        failed = True
        continue

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / microns**2

    # AREAS
    # Taps count as cells. Fill and decap are the kit's CORE SPACER class and count as free area.
    cell_area = 0.0
    macro_area = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight() / microns**2
        if master.isBlock():
            macro_area += area
        elif master.getType() != "CORE_SPACER":
            cell_area += area

    if core_area <= 0 or cell_area <= 0:
        print(f"utilization {level}: {path} has no core or no cells: FAIL")
        failed = True
        continue
    utilization = 100.0 * (cell_area + macro_area) / core_area
    verdict = "PASS" if abs(utilization - target) <= arguments.band else "FAIL"
    failed |= verdict == "FAIL"
    print(
        f"utilization {level} {utilization:.1f} % against {target:.0f} +/- {arguments.band:g} %"
        f" (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2): {verdict}"
    )

# OpenROAD prints a traceback for SystemExit, so the script leaves through os._exit
sys.stdout.flush()
os._exit(1 if failed else 0)
