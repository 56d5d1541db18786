#!/bin/sh
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 build_folder signoff_toml" >&2
  exit 2
fi
folder=$1
toml=$2
logs=${LOG_DIR:-$folder/reset_bound}
mkdir -p "$logs"

# MODES AS SIGN-OFF READS THEM
modes=$(awk '
  /^\[\[mode\]\]/ { inside = 1; next }
  /^\[/ { inside = 0 }
  inside && $1 == "name" { gsub(/"/, "", $3); name = $3 }
  inside && $1 == "sdc" { files = $0; sub(/^[^[]*\[/, "", files); sub(/\].*$/, "", files); gsub(/[",]/, " ", files)
    gsub(/ +/, ",", files); sub(/^,/, "", files); sub(/,$/, "", files); print name ":" files }
' "$toml")
if [ -z "$modes" ]; then
  echo "FAIL no mode in $toml"
  exit 1
fi

# ONE SESSION PER MODE AND CORNER
# Each session loads a single corner, since several corners in one session mix their delays. The three
# corners of a mode run side by side on one thread each.
failed=0
sessions=0
for entry in $modes; do
  mode=${entry%%:*}
  sdc=$(echo "${entry#*:}" | tr , ' ')
  pids=""
  for corner in slow typ fast; do
    if [ "${ESTIMATE:-}" = placement ]; then
      parasitics="ESTIMATE=placement"
    else
      parasitics="SPEF=$folder/views/mstx_$corner.spef"
    fi
    env CHECK_DB="${CHECK_DB:-$folder/final.odb}" "$parasitics" MODE="$mode" CORNER=$corner SDC="$sdc" \
      openroad -no_init -no_splash -exit -threads 1 scripts/check_reset_bound.tcl > "$logs/${mode}_$corner.log" 2>&1 &
    pids="$pids $!"
    sessions=$((sessions + 1))
  done
  for pid in $pids; do
    wait "$pid" || failed=$((failed + 1))
  done
  for corner in slow typ fast; do
    log=$logs/${mode}_$corner.log
    if ! grep -E '^(ok  |FAIL) ' "$log"; then
      echo "FAIL $mode $corner: no verdict (see $log)"
      tail -3 "$log"
    fi
  done
done

echo "reset assertion bound: $failed of $sessions sessions failed, logs in $logs"
[ "$failed" -eq 0 ]
