#!/bin/bash
# Usage: scripts/equiv_out_fifo.sh [--ref REVISION] [--gate FILE] [--selftest]
set -u -o pipefail

cd "$(dirname "$0")/.."
REF=0448541
GATE=rtl/mstx_out_fifo.v
SELFTEST=0
OUT_DIR=${EQUIV_DIR:-build/equiv_out_fifo}

while [ $# -gt 0 ]; do
  case "$1" in
    --ref)      REF=${2:?--ref needs a revision}; shift 2 ;;
    --gate)     GATE=${2:?--gate needs a file}; shift 2 ;;
    --selftest) SELFTEST=1; shift ;;
    *)          echo "equiv_out_fifo: unknown argument $1" >&2; exit 2 ;;
  esac
done

mkdir -p "$OUT_DIR" || exit 2

# SELF TEST
# The port 0 start threshold of the read case is moved by one word in a copy, so the copy must fail.
if [ "$SELFTEST" = 1 ]; then
  broken=$OUT_DIR/selftest.v
  sed "s/(ahead_read >= PORT0_START_WORDS)/(ahead_read > PORT0_START_WORDS)/" "$GATE" > "$broken" || exit 2
  if cmp -s "$GATE" "$broken"; then
    echo "equiv_out_fifo selftest: the threshold to change was not found" >&2
    exit 1
  fi
  EQUIV_DIR=$OUT_DIR/selftest "$0" --ref "$REF" --gate "$broken"
  status=$?
  if [ "$status" = 1 ]; then
    echo "equiv_out_fifo selftest: the changed threshold was caught"
    exit 0
  fi
  echo "equiv_out_fifo selftest: exit status $status on the changed copy, expected 1" >&2
  exit 1
fi

# REFERENCE
git show "$REF:rtl/mstx_out_fifo.v" | sed "s/^module mstx_out_fifo /module mstx_out_fifo_gold /" > "$OUT_DIR/gold.v" || exit 2
grep -q "^module mstx_out_fifo_gold " "$OUT_DIR/gold.v" || { echo "equiv_out_fifo: no module in $REF" >&2; exit 2; }

# SEQUENTIAL EQUIVALENCE PER PORT
# The registers are matched by name. The asynchronous resets are made synchronous on both sides,
# which leaves the reset values in the comparison.
failed=0
for port in 0 1 2 3 4; do
  log=$OUT_DIR/port$port.log
  yosys -q -l "$log" -p "
    read_verilog -noautowire $OUT_DIR/gold.v
    read_verilog -noautowire $GATE
    chparam -set PORT $port mstx_out_fifo_gold mstx_out_fifo
    hierarchy -check
    proc
    opt_clean
    async2sync
    equiv_make mstx_out_fifo_gold mstx_out_fifo equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    tee -o $OUT_DIR/port$port.status equiv_status -assert
  " > /dev/null 2>&1
  status=$?
  if [ "$status" = 0 ] && grep -q "Found [0-9]* \$equiv cells" "$OUT_DIR/port$port.status"; then
    echo "port $port: equivalent ($(grep -o 'Of those cells [0-9]* are proven' "$OUT_DIR/port$port.status"))"
  else
    echo "port $port: NOT proven, see $log"
    grep -m 5 "Unproven \$equiv\|ERROR" "$log"
    failed=1
  fi
done
exit $failed
