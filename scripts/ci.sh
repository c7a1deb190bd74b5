#!/usr/bin/env bash
# Checks of every landing; prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Each step runs in the background with its own log; its exit code is kept.
start() {
  local name=$1
  shift
  (
    begin=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
      echo "PASS $((SECONDS - begin))" >"build/ci/$name.status"
    else
      echo "FAIL $((SECONDS - begin))" >"build/ci/$name.status"
    fi
  ) &
}

collect() {
  wait
  local name
  for name in "$@"; do
    local status=(MISSING 0)
    if [ -f "build/ci/$name.status" ]; then
      read -r -a status <"build/ci/$name.status"
    fi
    if [ "${status[0]}" = PASS ]; then
      passed=$((passed + 1))
      echo "PASS $name (${status[1]} s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL $name (${status[1]} s), last lines of build/ci/$name.log:"
      tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
  done
}

# signoff ends with SIGNOFF PARTIAL on a clean --only or --early run
signoff_ok() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)"
}

rm -f build/ci/*.status

# a project check passes only where it fails on its bad input
rejects() {
  ! "$@"
}

# FUNCTION: LOCK, DESIGN, BENCH, COVERAGE AND MUTANTS OF EVERY LEVEL
for level in hazard_bank merger release_unit; do
  start "function-$level" signoff_ok "signoff/$level.toml" -j 5 --only lock,design,bench,coverage,mutants --out "build/ci/signoff-$level"
done
start four-state-reset python3 scripts/four_state_reset.py
collect function-hazard_bank function-merger function-release_unit four-state-reset

# FLOW OF THE BANK THROUGH PLACEMENT, NETLISTS OF THE OTHER LEVELS, AND THE ECO REVISION'S FUNCTION
eco_function() {
  make -s eco-sources &&
    signoff_ok signoff/hazard_bank-eco.toml -j 3 --only lock,design,bench,mutants --out build/ci/signoff-hazard_bank-eco &&
    signoff_ok signoff/release_unit-eco.toml -j 3 --only lock,design,bench --out build/ci/signoff-release_unit-eco
}
start flow-hazard_bank make -s hazard_bank-ci THREADS=8
start synth-merger make -s merger-synth THREADS=4
start synth-release_unit env TMPDIR=/tmp yosys -q -c scripts/synth_top_early.tcl
start function-eco eco_function
collect flow-hazard_bank synth-merger synth-release_unit function-eco

# FLOORPLAN CHECK ON A DAMAGED BANK, AND CONSTRAINTS BEFORE ROUTING
start floorplan-check-rejects-bad-input make -s floorplan-check-selftest
# after the floorplan self-test, because both read the bank's database in one run folder
start scan-check-rejects-bad-input bash -c "sleep 1; while [ ! -f build/ci/floorplan-check-rejects-bad-input.status ]; do sleep 5; done; make -s scan-check-selftest"
start four-state-rejects-bad-input rejects python3 scripts/four_state_reset.py --case tests/cases/four_state/release_unit_apb.sv
start latency-rejects-bad-input rejects python3 scripts/latency.py tests/cases/latency/latency_13.log
start latency-rejects-missing-figure rejects python3 scripts/latency.py tests/cases/latency/no_figure.log
# The tree stage adds buffers, clock gate copies and hold cells by the thousand, so it is no ECO of the placed bank.
start eco-count-rejects-bad-input rejects openroad -python -no_init -no_splash scripts/eco_count.py \
  --base build/hazard_bank/5_place.odb --eco build/hazard_bank/6_cts.odb --limit 250
start early-hazard_bank signoff_ok signoff/hazard_bank.toml -j 4 --early build/hazard_bank/5_place.odb --out build/ci/early-hazard_bank
start early-merger signoff_ok signoff/merger.toml -j 4 --early build/merger/results/asap7/merger/base/1_2_yosys.v --out build/ci/early-merger
start early-release_unit signoff_ok signoff/release_unit.toml -D partitions=rtl -j 4 --early build/release_unit_early/1_synth.v --out build/ci/early-release_unit
collect floorplan-check-rejects-bad-input scan-check-rejects-bad-input four-state-rejects-bad-input latency-rejects-bad-input latency-rejects-missing-figure eco-count-rejects-bad-input early-hazard_bank early-merger early-release_unit

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
