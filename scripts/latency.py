#!/usr/bin/env python3
import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 12
LATENCY_RUNS = ["gaps", "core_reset", "models"]
CELLS = "tests/four_state/cells.v"
MODELS = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_128x64.sv"]

FIGURE = re.compile(r"^FIGURE latency_cycles_max (\d+)\s*$", re.MULTILINE)
SPREAD = re.compile(r"^latency over (\d+) uncontended records: (\d+) to (\d+) cycles\s*$", re.MULTILINE)


def fail(text):
    print(f"latency: FAIL, {text}")
    sys.exit(1)


def shown(path):
    path = path.absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern, root_dir=ROOT))
        if not matches:
            fail(f"no file matches {pattern}")
        files += [m for m in matches if m not in files]
    return files


def run_bench(names, out):
    design = json.loads((ROOT / "designs/release_unit.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    entries = {entry.split()[0].removeprefix("+test="): entry for entry in bench["plusargs"]}
    missing = [name for name in names if name not in entries]
    if missing:
        fail(f"no bench run named {', '.join(missing)}")

    # BUILD
    out.mkdir(parents=True, exist_ok=True)
    sources = [CELLS] + MODELS + expand(design["files"]) + expand(bench["files"])
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SYMRSVDWORD", "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
               "--output-groups", "4", "-CFLAGS", "-O1", "--Mdir", str(out / "obj"),
               "--top-module", bench["top"], "-o", "bench"] + sources
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"verilator exits with {built.returncode}, see {shown(out / 'build.log')}")

    # RUNS
    logs = []
    for name in names:
        plusargs = entries[name].split() + [f"+period_ns={period}"]
        ran = subprocess.run([str(out / "obj" / "bench")] + plusargs, cwd=ROOT, capture_output=True,
                             text=True, timeout=300)
        log = out / f"{name}.log"
        log.write_text(ran.stdout + ran.stderr)
        print(f"latency: ran {' '.join(plusargs)}, exit {ran.returncode}")
        logs.append(log)
    return logs


# ARGUMENTS
parser = argparse.ArgumentParser(description="Uncontended latency of the release unit from bench logs")
parser.add_argument("logs", nargs="*", type=Path, help="bench logs, each of a run that measures latency")
parser.add_argument("--run", nargs="*", metavar="RUN",
                    help=f"build the bench and run these runs first (default {' '.join(LATENCY_RUNS)})")
parser.add_argument("--out", type=Path, default=Path("build/latency"), help="build folder for --run")
arguments = parser.parse_args()

logs = list(arguments.logs)
if arguments.run is not None:
    logs += run_bench(arguments.run or LATENCY_RUNS, ROOT / arguments.out)
if not logs:
    fail("no bench log given")

# FIGURES
worst = 0
records = 0
missing = []
for log in logs:
    text = log.read_text(errors="replace")
    figures = [int(value) for value in FIGURE.findall(text)]
    spread = SPREAD.search(text)
    if len(figures) != 1 or not spread or int(spread.group(1)) == 0:
        missing.append(log)
        print(f"latency: {shown(log)} has no latency figure")
        continue
    count, lowest, highest = (int(group) for group in spread.groups())
    if highest != figures[0]:
        missing.append(log)
        print(f"latency: {shown(log)} gives {figures[0]} as the figure but {highest} as the highest")
        continue
    print(f"latency: {shown(log)} {lowest} to {highest} cycles over {count} records")
    worst = max(worst, highest)
    records += count

# VERDICT
if missing:
    fail(f"{len(missing)} of {len(logs)} logs without a latency figure")
measured = len(logs)
print(f"latency: at most {worst} cycles over {records} uncontended records in {measured} "
      f"log{'s' if measured > 1 else ''}, limit {LIMIT}")
if worst > LIMIT:
    fail(f"{worst} cycles is over the limit of {LIMIT}")
