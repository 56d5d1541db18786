#!/bin/sh
# The checks of every landing: model against published vectors, sign-off of the sources, bench and coverage,
# the four-state reset simulation,
# the flow through global placement with its own checks, the early sign-off and the floorplan check.
set -u
passed=0
failed=0
build=build/ci

step() {
  name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
}

placed() {
  make ci-place BUILD=$build && make $build/placed.odb BUILD=$build
}

floorplan_check() {
  CHECK_DB=$build/placed.odb BUILD=$build openroad -no_init -no_splash -exit -threads 4 \
    -log $build/check_floorplan.log scripts/check_floorplan.tcl
}

step "reference model against published vectors" python3 tests/check_model.py
step "signoff lock, design, bench, coverage, mutants" signoff run signoff/mstx.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step "four-state simulation after reset" bash scripts/xcheck.sh
step "flow through global placement, stitching and legal placement" placed
step "signoff early on the placed database" signoff run signoff/mstx.toml --early $build/placed.odb --out build/signoff-early
step "floorplan and scan targets" floorplan_check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
