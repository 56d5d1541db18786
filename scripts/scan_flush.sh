#!/bin/sh
set -eu

if [ $# -ne 3 ]; then
  echo "usage: $0 netlist chain_report build_folder" >&2
  exit 2
fi
netlist=$1
report=$2
build=$3
here=$(cd "$(dirname "$0")" && pwd)
platform=${PLATFORM:-$FLOW_HOME/platforms/ihp-sg13g2}
sram_views=${SRAM_VIEWS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cell_liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# INPUTS
for file in "$netlist" "$report" "$cell_liberty"; do
  if [ ! -s "$file" ]; then
    echo "scan flush: FAIL, missing file $file" >&2
    exit 2
  fi
done
chains=$(awk '$1 ~ /^[0-9]+$/ { printf "%s:%s:%s ", $1, $2, $3 }' "$report")
if [ -z "$chains" ]; then
  echo "scan flush: FAIL, no chain in $report" >&2
  exit 2
fi
mkdir -p "$build"

# CELL MODELS
# Yosys leaves the clock gates out of the Liberty import, so sg13g2_slgcp_1 comes from our own model.
macro_liberty=""
for macro in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
  liberty=$sram_views/lib/${macro}_typ_1p20V_25C.lib
  if [ ! -s "$liberty" ]; then
    echo "scan flush: FAIL, missing file $liberty" >&2
    exit 2
  fi
  macro_liberty="$macro_liberty read_liberty -lib $liberty;"
done
if ! yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $cell_liberty; $macro_liberty
    write_verilog -noattr $build/cells.v; write_verilog -noattr -blackboxes $build/macros.v" >/dev/null; then
  echo "scan flush: FAIL, cell models not written (see $build/cells.log)" >&2
  exit 2
fi

# BUILD
# The generated C++ is compiled without optimization, which builds several times faster than the default
# and still shifts every chain in seconds.
rm -rf "$build/obj"
if ! verilator --cc --exe --build -j 3 --top-module mstx -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$build/obj" -o scan_flush_sim \
    "$netlist" "$build/cells.v" "$build/macros.v" "$here/scan_flush/sg13g2_slgcp_1.v" "$here/scan_flush/scan_flush.cpp" \
    >"$build/build.log" 2>&1; then
  tail -20 "$build/build.log" >&2
  echo "scan flush: FAIL, simulator did not build (see $build/build.log)" >&2
  exit 2
fi

# SHIFT
# shellcheck disable=SC2086
"$build/obj/scan_flush_sim" $chains
