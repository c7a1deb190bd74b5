#!/usr/bin/env python3
import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tests/four_state/cells.v", "tests/four_state/release_unit_reset_tb.sv"]
MODELS = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_128x64.sv"]


def fail(text):
    print(f"four_state: FAIL, {text}")
    sys.exit(1)


def modules_in(path):
    return set(re.findall(r"^\s*module\s+(\w+)", (ROOT / path).read_text(), re.MULTILINE))


# ARGUMENTS
parser = argparse.ArgumentParser(description="Four-state reset simulation of the release unit in Icarus")
parser.add_argument("--case", action="append", default=[],
                    help="a source that replaces the RTL file defining the same module")
parser.add_argument("--unknown-data", action="store_true",
                    help="unknown data on the idle half of a one-record offer")
parser.add_argument("--out", default="build/four_state", help="build folder")
arguments = parser.parse_args()

# SOURCES
design = json.loads((ROOT / "designs/release_unit.json").read_text())
sources = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern, root_dir=ROOT))
    if not matches:
        fail(f"no file matches {pattern}")
    sources += [m for m in matches if m not in sources]

for case in arguments.case:
    replaced = modules_in(case)
    if not replaced:
        fail(f"{case} defines no module")
    kept = [s for s in sources if not modules_in(s) & replaced]
    if len(kept) == len(sources):
        fail(f"{case} replaces no RTL file")
    print(f"four_state: {case} replaces {', '.join(s for s in sources if s not in kept)}")
    sources = kept + [case]

# COMPILE
# Icarus has no concurrent assertions, so -gsupported-assertions leaves them out.
build = ROOT / arguments.out
build.mkdir(parents=True, exist_ok=True)
image = build / "release_unit_reset_tb.vvp"
compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "release_unit_reset_tb",
                   "-o", str(image)] + BENCH + MODELS + sources
compiled = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True)
(build / "compile.log").write_text(" ".join(compile_command) + "\n" + compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print(compiled.stderr)
    fail(f"iverilog exits with {compiled.returncode}, see {build / 'compile.log'}")

# SIMULATE
run_command = ["vvp", "-n", str(image)] + (["+unknown_data"] if arguments.unknown_data else [])
simulated = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True)
log = simulated.stdout + simulated.stderr
(build / "simulate.log").write_text(log)
for line in log.splitlines():
    if line.startswith(("UNKNOWN", "ERROR", "INFO")):
        print(line)

# VERDICT
result = re.search(r"^RESULT outputs (\d+) unknown (\d+) samples (\d+)$", log, re.MULTILINE)
if simulated.returncode != 0 or not result:
    fail(f"the simulation gave no result, see {build / 'simulate.log'}")
outputs, unknown, samples = (int(group) for group in result.groups())
if samples == 0:
    fail("no output was sampled")
errors = len(re.findall(r"^ERROR", log, re.MULTILINE))
print(f"four_state: {outputs} control outputs, {unknown} unknown after reset")
if unknown or errors:
    fail(f"{unknown} unknown outputs, {errors} bench errors")
