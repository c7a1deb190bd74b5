#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export FLAT_REPORTS=${FLAT_REPORTS:-build/flat_checks}
threads=${THREADS:-4}
mkdir -p "$FLAT_REPORTS"
failed=0

for mode in func shift; do
  for corner in slow fast; do
    log=$FLAT_REPORTS/flat_timing_${mode}_$corner.log
    status=0
    FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl >"$log" 2>&1 || status=1
    grep "^flat_timing $mode $corner " "$log"

    # A session that stops before its figures shows why
    if ((status)) && ! grep -q "^flat_timing $mode $corner .*: FAIL$" "$log"; then
      echo "flat_timing $mode $corner gave no verdict, last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    fi
    ((status)) && failed=1
  done
done

if ((failed)); then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
