#!/bin/sh
# Sign-off of both revisions' built layouts: the signoff command on each, then the project's own checks.
set -u
build=${BUILD:-build/mstx}
revb=${build}_revb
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

# The verdict word of a run's last line (PASS, OPEN or FAIL); none if the line is missing.
verdict() {
  word=$(tail -1 "$1" | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p')
  echo "${word:-none}"
}

# SIGNOFF
# Both configurations at once, seven cores each, so that revision B's checks run beside revision A's long
# DRC. Revision A's run writes its figures to runs/signoff.csv; revision B's run compares its figures with
# the rows that its last recorded run wrote (mstx_revb), since two runs writing the file as they end could
# lose one's rows.
signoff run signoff/mstx.toml -j "${SIGNOFF_CORES:-7}" --record --out build/signoff/mstx > "$own/signoff.log" 2>&1 &
reva_run=$!
signoff run signoff/mstx_revb.toml -j "${SIGNOFF_CORES:-7}" --out build/signoff/mstx_revb > "$own/signoff_revb.log" 2>&1 &
revb_run=$!
wait $reva_run
wait $revb_run
cat "$own/signoff.log" "$own/signoff_revb.log"
reva=$(verdict "$own/signoff.log")
revb_verdict=$(verdict "$own/signoff_revb.log")

# OWN CHECKS
# The SDC sets no transition limit on clock paths, so there is no clock-tree slew check of our own.
# The clock-pin slew at typical is judged by signoff's clocks check.
for revision in a b; do
  if [ "$revision" = a ]; then folder=$build; rtl=rtl; toml=signoff/mstx.toml; else folder=$revb; rtl=$revb/src/rtl; toml=signoff/mstx_revb.toml; fi
  step "revision $revision: scan shift through every chain of the final netlist" scan_flush_$revision \
    sh scripts/scan_flush.sh "$folder/views/mstx.v" "$folder/scan_chains.rpt" "$folder/scan_flush"
  step "revision $revision: four-state simulation after reset" xcheck_$revision \
    env XCHECK_DIR="$folder/xcheck" bash scripts/xcheck.sh --rtl "$rtl"
  step "revision $revision: floorplan, utilization, scan chains, clock gates and clock leaves" floorplan_$revision \
    env CHECK_DB="$folder/final.odb" BUILD="$build" REVISION=$revision openroad -no_init -no_splash -exit -threads 4 \
    scripts/check_floorplan.tcl
  step "revision $revision: clock insertion and register spread at slow" clock_tree_$revision \
    env CHECK_DB="$folder/final.odb" SPEF="$folder/views/mstx_slow.spef" openroad -no_init -no_splash -exit -threads 4 \
    scripts/check_clock_tree.tcl
  step "revision $revision: core reset assertion within 7.5 ns of every reset pin, both modes, three corners" reset_bound_$revision \
    sh scripts/check_reset_bound.sh "$folder" "$toml"
  step "revision $revision: no shape on TopMetal2" topmetal2_$revision "$PYTHON_EXE" scripts/check_topmetal2.py "$folder/final.gds" mstx
  step "revision $revision: hand-off LEF pins equal the RTL ports" lef_pins_$revision \
    "$PYTHON_EXE" scripts/check_lef_pins.py "$folder/views/mstx.lef"
done
step "macro channels within 90% of their tracks after global route" channels \
  env CHECK_DB="$build/global_route.odb" BUILD="$build" openroad -no_init -no_splash -exit -threads 4 scripts/check_channels.tcl

echo "own checks: $passed passed, $failed failed; signoff: revision A $reva, revision B $revb_verdict"
[ "$failed" -eq 0 ] && [ "$reva" = PASS ] && [ "$revb_verdict" = PASS ]
