#!/bin/bash
# Usage: scripts/xcheck.sh [--rtl DIR] [--selftest]
set -u -o pipefail

cd "$(dirname "$0")/.."
RTL_DIR=rtl
SELFTEST=0
OUT_DIR=${XCHECK_DIR:-build/xcheck}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)      RTL_DIR=${2:?--rtl needs a folder}; shift 2 ;;
    --selftest) SELFTEST=1; shift ;;
    *)          echo "xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done

# SELF TEST
# The reset of ahb_hreadyout is removed from a copy of the RTL. The flop then holds its unknown
# start value, because no branch of the idle bus assigns it, so the check must fail.
if [ "$SELFTEST" = 1 ]; then
  mkdir -p "$OUT_DIR" || exit 2
  work=$(mktemp -d "$OUT_DIR/selftest.XXXXXX") || exit 2
  cp "$RTL_DIR"/*.v "$work"/ || exit 2
  sed -i "/if (!fab_rst_n) begin/{n;/ahb_hreadyout <= 1'b1;/d}" "$work/mstx_regs.v"
  if cmp -s "$RTL_DIR/mstx_regs.v" "$work/mstx_regs.v"; then
    echo "xcheck selftest: the reset line to remove was not found" >&2
    exit 1
  fi
  XCHECK_DIR="$work" "$0" --rtl "$work"
  status=$?
  if [ "$status" = 1 ]; then
    echo "xcheck selftest: the unreset ahb_hreadyout was caught"
    rm -rf "$work"
    exit 0
  fi
  echo "xcheck selftest: exit status $status on the unreset copy, expected 1" >&2
  exit 1
fi

# INPUTS
if [ -z "${PDK_ROOT:-}" ]; then
  echo "xcheck: PDK_ROOT is not set" >&2
  exit 2
fi
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

for file in $MODELS $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v tb/mstx_xcheck.sv "$RTL_DIR/mstx.v"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing $file" >&2
    exit 2
  fi
done
command -v iverilog >/dev/null && command -v vvp >/dev/null || { echo "xcheck: iverilog not found" >&2; exit 2; }

# BUILD
# The cell library is read with -l so that only the clock gating cell is elaborated. The
# library's "sorry: ifnone" messages concern timing paths, which are not simulated.
mkdir -p "$OUT_DIR" || exit 2
if ! iverilog -g2012 -DFUNCTIONAL -s mstx_xcheck -o "$OUT_DIR/mstx_xcheck.vvp" \
     tb/mstx_xcheck.sv "$RTL_DIR"/*.v $MODELS \
     -l "$CELLS/sg13g2_udp.v" -l "$CELLS/sg13g2_stdcell.v" > "$OUT_DIR/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$OUT_DIR/compile.log" >&2
  echo "xcheck: compile failed, see $OUT_DIR/compile.log" >&2
  exit 2
fi

# RUN
vvp -n "$OUT_DIR/mstx_xcheck.vvp" 2>&1 | tee "$OUT_DIR/sim.log"
status=$?
if [ "$status" = 0 ] && grep -q "^XCHECK PASS" "$OUT_DIR/sim.log"; then
  exit 0
fi
if [ "$status" = 0 ]; then
  echo "xcheck: simulation ended without a verdict" >&2
  exit 2
fi
exit "$status"
