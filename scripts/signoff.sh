#!/usr/bin/env bash
# Rebuilds every level to GDS and runs sign-off and the project's own checks.
# Takes hours; every step runs, and the failures listed at the end are the
# next work.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/signoff-run.results
mkdir -p build
: > "$results"

step() {
  local name=$1
  shift
  local log=build/signoff-run.$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> "$results"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$results"
  fi
}

# slice to GDS and its views for the top
step slice-final make final-slice views-slice
step slice-signoff signoff run signoff/tlb_slice.toml -j 8 --out build/signoff/tlb_slice
step slice-views make check-slice-views
step slice-views-rejects make check-slice-views-rejects

# project checks on the slice
step check-floorplan make check-floorplan-final
step check-floorplan-rejects make check-floorplan-rejects
step check-slvt-slice make check-slvt CHECK_ODB=build/tlb_slice/final.odb
step check-scan-shift make check-scan-shift SCAN_ODB=build/tlb_slice/final.odb
step check-scan-shift-rejects make check-scan-shift-rejects SCAN_ODB=build/tlb_slice/final.odb
step check-reset-x make check-reset-x
step check-reset-x-rejects make check-reset-x-rejects

# top to GDS on the slice's views, then its feed points
step unit-final make unit-final
step power-sources make check-power-sources CHECK_ODB=build/tlb_unit/final.odb
step unit-signoff signoff run signoff/tlb_unit.toml -j 8 --out build/signoff/tlb_unit

# the top's hand-off views
step unit-views make views-unit check-views-unit
step unit-views-rejects make check-views-unit-rejects

# project checks on the top and across the levels
step check-unit make check-unit CHECK_ODB=build/tlb_unit/final.odb
step check-abstract make check-abstract
step check-abstract-rejects make check-abstract-rejects
step check-unit-rejects make check-unit-rejects CHECK_ODB=build/tlb_unit/final.odb
step check-slvt-rejects make check-slvt-rejects CHECK_ODB=build/tlb_unit/final.odb
step check-scan-shift-unit make check-scan-shift-unit UNIT_SCAN_ODB=build/tlb_unit/final.odb \
  UNIT_SCAN_SLICE_ODB=build/tlb_slice/final.odb
step check-flat-timing make -j 2 check-flat-timing
step check-flat-timing-rejects make -j 2 check-flat-timing-rejects

echo
cat "$results"
failed=$(grep -c '^FAIL' "$results")
echo "signoff run: $(grep -c '^pass' "$results") passed, $failed failed"
[ "$failed" -eq 0 ]
