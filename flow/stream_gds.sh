#!/bin/sh
# Streams the routed DEF to GDS with the kit's cell and SRAM layouts merged in.
set -e
def=$1
gds=$2
platform=$PLATFORM
work=$(dirname "$gds")/gds
mkdir -p "$work"

# The technology file names every LEF by its full path, so that the DEF's folder does not matter.
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$work/mstx.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    "$SRAM_VIEWS/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
    "$SRAM_VIEWS/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef" \
    "$SRAM_VIEWS/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
  --reference-dir "$work" \
  --map-files "$platform/sg13g2.map"

# MERGE
# An empty cell in the result is an error, so a missing layout stops the stream. The SRAM layouts hold
# a few empty bit-cell frames of their own, which are allowed.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=mstx \
  -rd in_def="$def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $SRAM_VIEWS/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $SRAM_VIEWS/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $SRAM_VIEWS/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$work/mstx.lyt" \
  -rd layer_map="$platform/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py"
