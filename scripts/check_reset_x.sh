#!/bin/bash
# Unknown control outputs after reset

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/sim_files.sh

rtl_only=0
if [ "${1:-}" = "--rtl-only" ]; then
  rtl_only=1
fi

if ! problem=$(check_variant); then
  echo "reset x: FAILED, $problem"
  exit 1
fi
build=$(variant_folder build/verif)/reset_x
benches=$(bench_folder "$top_design") || { echo "reset x: FAILED, no bench in $top_design"; exit 1; }
tile_netlist=${TILE_NETLIST:-$(results_folder tf_tile)/1_2_yosys.v}
top_netlist=${TOP_NETLIST:-$(results_folder ness_tf)/1_2_yosys.v}
mkdir -p "$build"
passed=0
failed=0
echo "reset x: variant $flow_variant, RTL of $top_design, outputs in $build"

# Note a netlist that is older than its RTL: netlist, level or description
note_age() {
  local file
  for file in $(design_files "$2"); do
    if [ "$file" -nt "$1" ]; then
      echo "reset x: note, $1 is older than $file"
      return
    fi
  done
}

# Run one bench on the file list of its name: name, bench top
run() {
  local name=$1 top=$2 gates=() status file
  if [[ $name == *netlist* ]]; then
    gates=(--gates)
  fi

  # check the file list
  while read -r file; do
    if [ ! -f "$file" ]; then
      echo "reset x: $name FAILED, no $file"
      failed=$((failed + 1))
      return
    fi
  done < "$build/$name.f"

  # simulate
  echo "reset x: $name, log in $build/$name.log, simulator messages in $build/$name.err"
  tools/simulate.sh "${gates[@]}" "$build/$name.f" "$top" > "$build/$name.log" 2> "$build/$name.err"
  status=$?
  grep '^\[' "$build/$name.log" | sed 's/^/  /'
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$build/$name.log")" = "RESET X PASS" ]; then
    echo "reset x: $name passed"
    passed=$((passed + 1))
  else
    echo "reset x: $name FAILED, simulator exit code $status"
    tail -n 3 "$build/$name.log" "$build/$name.err" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# RTL of both levels
{ design_files "$top_design"; memory_models; gate_model; echo "$benches/ness_tf_reset_tb.sv"; } > "$build/top_rtl.f"
run top_rtl ness_tf_reset_tb
{ design_files tf_tile; memory_models; gate_model; echo "$benches/tf_tile_reset_tb.sv"; } > "$build/tile_rtl.f"
run tile_rtl tf_tile_reset_tb

# Synthesized netlists with the kit's cell models. The top's netlist holds
# the tiles as instances, so it runs with the tile's netlist.
if [ $rtl_only -eq 0 ]; then
  if ! cell_models "$build/cells" > "$build/cells.f"; then
    echo "reset x: no cell models, netlists not checked"
    failed=$((failed + 1))
  elif [ ! -f "$tile_netlist" ]; then
    echo "reset x: no tile netlist at $tile_netlist"
    failed=$((failed + 1))
  else
    note_age "$tile_netlist" tf_tile
    { cat "$build/cells.f"; memory_models; echo "$tile_netlist"; echo "$benches/tf_tile_reset_tb.sv"; } \
      > "$build/tile_netlist.f"
    run tile_netlist tf_tile_reset_tb
    if [ ! -f "$top_netlist" ]; then
      echo "reset x: no top netlist at $top_netlist"
      failed=$((failed + 1))
    else
      note_age "$top_netlist" "$top_design"
      { cat "$build/cells.f"; memory_models; echo "$tile_netlist"; echo "$top_netlist"
        echo "$benches/ness_tf_reset_tb.sv"; } > "$build/top_netlist.f"
      run top_netlist ness_tf_reset_tb
    fi
  fi
fi

echo "reset x: $passed passed, $failed failed"
[ $failed -eq 0 ]
