#!/bin/bash
# Scan shift simulation of the stitched netlists

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/sim_files.sh

if ! problem=$(check_variant); then
  echo "scan: FAILED, $problem"
  exit 1
fi
build=$(variant_folder build/verif)/scan
benches=$(bench_folder "$top_design") || { echo "scan: FAILED, no bench in $top_design"; exit 1; }
levels=${*:-tf_tile ness_tf}
mkdir -p "$build"
echo "scan: variant $flow_variant, benches in $benches, outputs in $build"

# Return the latest stitched layout of a level
layout() {
  local stage results
  results=$(results_folder "$1")
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.def" ]; then
      echo "$results/$stage.def"
      return
    fi
  done
}

# Write the netlist of a layout, which is a DEF or already a netlist. The
# layout tool's command comes from the tool include.
write_netlist() {
  local source=$1 netlist=$2 lefs=$3 command
  if [[ $source == *.v ]]; then
    cp "$source" "$netlist"
    return
  fi
  command=$(make -s --no-print-directory NUM_CORES=4 -f tools/tools.mk -f - layout-command <<'MAKE'
layout-command: ; @echo $(PNR_CMD)
MAKE
)
  LEFS="$lefs" DEF="$source" NETLIST="$netlist" $command scripts/write_netlist.tcl > "$netlist.log" 2>&1 &&
    [ -s "$netlist" ]
}

# Trace and shift every chain of a level: level, layout, bench, tracer options
check_level() {
  local level=$1 source=$2 bench=$3 lefs plusargs=() chain length inverted status
  shift 3
  if [ -z "$source" ] || [ ! -f "$source" ]; then
    echo "scan $level: FAILED, no stitched layout ${source:-in $(results_folder "$level")}"
    return 1
  fi

  # write the netlist
  echo "scan $level: netlist of $source"
  lefs=$(layout_views)
  [ "$level" = ness_tf ] && lefs="$lefs build/tf_tile/views/tf_tile.lef"
  if ! write_netlist "$source" "$build/$level.v" "$lefs"; then
    echo "scan $level: FAILED, no netlist written (see $build/$level.v.log)"
    return 1
  fi

  # trace the chains for their lengths and polarities
  if ! python3 scripts/scan_chains.py "$build/$level.v" --out "$build/$level.chains" "$@" | sed 's/^/  /'; then
    echo "scan $level: FAILED, chains not traced"
    return 1
  fi
  [[ " $levels " == *" $level "* ]] || return 0

  # shift a pattern through them
  while read -r chain length inverted; do
    plusargs+=("+length$chain=$length" "+invert$chain=$inverted")
  done < "$build/$level.chains"
  {
    cell_models "$build/cells"
    memory_models
    echo "$build/tf_tile.v"
    [ "$level" = ness_tf ] && echo "$build/ness_tf.v"
    echo "$benches/scan_shift_check.sv"
    echo "$benches/$bench.sv"
  } > "$build/$level.f"
  echo "scan $level: shifting, log in $build/$level.log, simulator messages in $build/$level.err"
  tools/simulate.sh --gates "$build/$level.f" "$bench" "${plusargs[@]}" > "$build/$level.log" 2> "$build/$level.err"
  status=$?
  grep -E '^(chain|\[)' "$build/$level.log" | sed 's/^/  /'
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/$level.log")" != "SCAN SHIFT PASS" ]; then
    echo "scan $level: FAILED, simulator exit code $status"
    tail -n 3 "$build/$level.log" "$build/$level.err" | sed 's/^/  /'
    return 1
  fi
  echo "scan $level: every chain passed"
}

# The top's chains run through the tiles, so the tile is traced in any case.
# The flow's report gives the tile's chain lengths it meant to stitch.
failed=0
tile_report=build/tf_tile/reports/asap7/tf_tile/base/scan_chains.txt
report=()
[ -f "$tile_report" ] && report=(--report "$tile_report")
if ! check_level tf_tile "${TILE_LAYOUT:-$(layout tf_tile)}" tf_tile_scan_tb "${report[@]}"; then
  failed=$((failed + 1))
elif [[ " $levels " == *" ness_tf "* ]]; then
  check_level ness_tf "${TOP_LAYOUT:-$(layout ness_tf)}" ness_tf_scan_tb \
    --block "tf_tile=$build/tf_tile.v=$build/tf_tile.chains" || failed=$((failed + 1))
fi

echo "scan: $failed failed"
[ $failed -eq 0 ]
