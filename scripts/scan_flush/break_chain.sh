#!/bin/sh
set -eu

if [ $# -ne 5 ]; then
  echo "usage: $0 netlist chain_report chain bypass|cut output" >&2
  exit 2
fi
netlist=$1
report=$2
chain=$3
mode=$4
output=$5

first=$(awk -v chain="$chain" '$1 == chain { gsub(/\\/, "", $4); print $4 }' "$report")
if [ -z "$first" ]; then
  echo "chain $chain is not in $report" >&2
  exit 2
fi

# PINS OF THE FIRST FLOP
pins=$(awk -v name="$first" '
  /^ sg13g2_/ { instance = $2; sub(/^\\/, "", instance) }
  instance == name && match($0, /\.(Q|SCD)\(.*\)/) {
    pin = substr($0, RSTART + 1, RSTART + RLENGTH - 2 - RSTART)
    split(pin, part, "(")
    print part[1] "=" substr(pin, length(part[1]) + 2)
  }' "$netlist")
q_net=$(echo "$pins" | sed -n 's/^Q=//p')
scan_net=$(echo "$pins" | sed -n 's/^SCD=//p')
if [ -z "$q_net" ] || [ -z "$scan_net" ]; then
  echo "flop $first not found in $netlist" >&2
  exit 2
fi
if [ "$mode" = cut ]; then
  scan_net="1'b0"
elif [ "$mode" != bypass ]; then
  echo "mode must be bypass or cut" >&2
  exit 2
fi

# RECONNECTION
# With bypass the second flop takes the scan input of the first, so the chain is one flop short. With cut
# it shifts in a constant zero.
awk -v from=".SCD($q_net)" -v to=".SCD($scan_net)" '
  {
    at = index($0, from)
    if (at) {
      $0 = substr($0, 1, at - 1) to substr($0, at + length(from))
      count++
    }
    print
  }
  END {
    print "reconnected " count " scan input(s) from " from " to " to > "/dev/stderr"
    exit count == 1 ? 0 : 1
  }' "$netlist" > "$output"
