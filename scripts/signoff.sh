#!/bin/sh
# Sign-off of the built layout: the signoff command in every mode, then the project's own checks.
set -u
build=${BUILD:-build/mstx}
config=${CONFIG:-signoff/mstx.toml}
out=${OUT:-build/signoff/mstx}
own=$build/own_checks
mkdir -p "$own"
passed=0
failed=0

step() {
  name=$1
  log=$own/$2.log
  shift 2
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
}

# SIGNOFF
# The whole run in both modes, its main figures written to runs/signoff.csv.
signoff run "$config" -j "${SIGNOFF_CORES:-14}" --record --out "$out" | tee "$own/signoff.log"
# The verdict word of the tool's last line (PASS, OPEN or FAIL); none if the line is missing.
verdict=$(tail -1 "$own/signoff.log" | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p')
[ -n "$verdict" ] || verdict=none

# OWN CHECKS
# The SDC sets no transition limit on clock paths, so there is no clock-tree slew check of our own.
# The clock-pin slew at typical is judged by signoff's clocks check.
step "scan shift through every chain of the final netlist" scan_flush \
  sh scripts/scan_flush.sh "$build/views/mstx.v" "$build/scan_chains.rpt" "$build/scan_flush"
step "four-state simulation after reset" xcheck bash scripts/xcheck.sh
step "floorplan, utilization of the L-shaped core, scan chains and clock leaves" floorplan \
  env CHECK_DB="$build/final.odb" BUILD="$build" openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
step "macro channels within 90% of their tracks after global route" channels \
  env CHECK_DB="$build/global_route.odb" BUILD="$build" openroad -no_init -no_splash -exit -threads 4 scripts/check_channels.tcl
step "no shape on TopMetal2" topmetal2 "$PYTHON_EXE" scripts/check_topmetal2.py "$build/final.gds" mstx
step "hand-off LEF pins equal the RTL ports" lef_pins "$PYTHON_EXE" scripts/check_lef_pins.py "$build/views/mstx.lef"

echo "own checks: $passed passed, $failed failed; signoff: $verdict"
[ "$failed" -eq 0 ] && [ "$verdict" = PASS ]
