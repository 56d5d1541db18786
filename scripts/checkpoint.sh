#!/bin/sh
# Saves a layout stage's database with what the later stages and sign-off read from the build folder, or
# restores one into an empty build folder when the checkout's stage scripts are those that made it.
#
#   sh scripts/checkpoint.sh save STAGE RUN       STAGE is route, eco1 to eco5 or final
#   sh scripts/checkpoint.sh restore FILE
set -eu
build=${BUILD:-build/mstx}
folder=checkpoints

# Stamps of the stages up to each database, in make's order.
stamps_for() {
  stamps="synth floorplan macros pins scan pdn global stitched placed cts global_route route"
  case $1 in
    route) ;;
    eco[1-5]) stamps="$stamps eco" ;;
    final) stamps="$stamps eco eco_finish" ;;
    *) echo "checkpoint: unknown stage $1" >&2; exit 1 ;;
  esac
  echo $stamps
}

# Files of each database, oldest first, as make must see their dates.
files_for() {
  files="synth.v scan_chains.rpt global_route.odb"
  case $1 in
    route) files="$files route.odb route_drc.rpt" ;;
    eco[1-5]) files="$files $1.odb $1/eco_check_drc.rpt $1.log" ;;
    final) files="$files final.odb eco_finish.log" ;;
  esac
  echo $files
}

case ${1:-} in
save)
  stage=$2
  run=$3
  mkdir -p $folder
  work=$(mktemp -d)
  for file in $(files_for $stage); do
    [ -f "$build/$file" ] || { echo "checkpoint: $build/$file missing" >&2; exit 1; }
    mkdir -p "$work/$(dirname $file)"
    cp -p "$build/$file" "$work/$file"
  done
  mkdir -p $work/stamps
  for stamp in $(stamps_for $stage); do
    make -s "$build/stamps/$stamp.sum"
    cp -p "$build/stamps/$stamp.sum" $work/stamps/
  done
  {
    echo "stage $stage"
    echo "run $run"
    echo "commit $(git rev-parse HEAD)"
    echo "written $(date -u +%Y-%m-%dT%H:%MZ)"
    echo "files $(files_for $stage)"
    echo "stamps $(stamps_for $stage)"
  } > $work/checkpoint.txt
  tar -C $work -cf - . | xz -T3 -6 > $folder/mstx_$stage.tar.xz
  rm -rf $work
  ls -l $folder/mstx_$stage.tar.xz
  ;;
restore)
  archive=$2
  work=$(mktemp -d)
  xz -dc "$archive" | tar -C $work -xf -
  stage=$(sed -n 's/^stage //p' $work/checkpoint.txt)

  # A stage script changed since the save makes the database stale: make would build it again anyway.
  stale=""
  mkdir -p "$build/stamps"
  for stamp in $(stamps_for $stage); do
    make -s "$build/stamps/$stamp.sum"
    cmp -s "$build/stamps/$stamp.sum" "$work/stamps/$stamp.sum" || stale="$stale $stamp"
  done
  if [ -n "$stale" ]; then
    echo "checkpoint: $archive is stale, scripts changed for:$stale" >&2
    rm -rf $work
    exit 1
  fi

  # Stamps first, then the files in make's order, a second apart.
  when=$(date +%s)
  when=$((when - 600))
  for stamp in $(stamps_for $stage); do touch -d @$when "$build/stamps/$stamp.sum"; done
  for file in $(files_for $stage); do
    when=$((when + 1))
    mkdir -p "$build/$(dirname $file)"
    cp "$work/$file" "$build/$file"
    touch -d @$when "$build/$file"
  done
  cat $work/checkpoint.txt
  rm -rf $work
  ;;
*)
  echo "usage: checkpoint.sh save STAGE RUN | restore FILE" >&2
  exit 1
  ;;
esac
