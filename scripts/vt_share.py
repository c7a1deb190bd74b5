import argparse
import os
import sys

import odb

TOP = "release_unit"
PARTITIONS = ["hazard_bank", "merger"]
LIMIT = 32.0
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}

parser = argparse.ArgumentParser(prog="vt_share.py")
parser.add_argument("--root", default="build")
parser.add_argument("--stage", default="9_final")
arguments = parser.parse_args(sys.argv[1:])


def count_level(level):
    path = os.path.join(arguments.root, level, arguments.stage + ".odb")
    if not os.path.isfile(path):
        raise RuntimeError(f"missing input {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    # Taps, fill and decap are placed by the flow in the main flavour and have
    # no function, so they stay out of the count. Tie and spare cells are in.
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    copies = {}
    unknown = set()
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if master.isBlock():
            copies[name] = copies.get(name, 0) + 1
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        flavour = next((flavour for suffix, flavour in FLAVOURS.items() if name.endswith(suffix)), None)
        if flavour is None:
            unknown.add(name)
            continue
        counts[flavour] += 1
    if unknown:
        raise RuntimeError(f"cells of no known flavour: {' '.join(sorted(unknown))}")
    if not sum(counts.values()):
        raise RuntimeError(f"{path} has no standard cells")
    return counts, copies


def verdict(label, counts):
    cells = sum(counts.values())
    share = 100.0 * counts["SLVT"] / cells
    result = "PASS" if share <= LIMIT else "FAIL"
    print(
        f"vt_share {label} {share:.1f} % SLVT, {counts['SLVT']} of {cells} cells"
        f" (LVT {counts['LVT']}, RVT {counts['RVT']}), limit {LIMIT:.0f} %: {result}"
    )
    return result == "PASS"


# LEVELS
passed = True
levels = {}
for level in PARTITIONS + [TOP]:
    try:
        levels[level] = count_level(level)
    except RuntimeError as error:
        print(f"vt_share {level}: {error}: FAIL")
        passed = False
        continue
    passed &= verdict(level, levels[level][0])

# WHOLE DESIGN
# Each partition counts once for every copy that the top places.
if TOP in levels and all(level in levels for level in PARTITIONS):
    total = dict(levels[TOP][0])
    copies = levels[TOP][1]
    for level in PARTITIONS:
        if not copies.get(level):
            print(f"vt_share overall: {TOP} places no {level}: FAIL")
            passed = False
        for flavour, count in levels[level][0].items():
            total[flavour] += count * copies.get(level, 0)
    placed = ", ".join(f"{copies.get(level, 0)} x {level}" for level in PARTITIONS)
    passed &= verdict(f"overall ({placed})", total)
else:
    print("vt_share overall: a level is missing: FAIL")
    passed = False

# OpenROAD prints a traceback for SystemExit, so the script leaves through os._exit
sys.stdout.flush()
os._exit(0 if passed else 1)
