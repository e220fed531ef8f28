#!/bin/bash
# Unknown control outputs after reset

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/sim_files.sh

rtl_only=0
if [ "${1:-}" = "--rtl-only" ]; then
  rtl_only=1
fi

build=build/verif/reset_x
tile_netlist=${TILE_NETLIST:-build/tf_tile/results/asap7/tf_tile/base/1_2_yosys.v}
top_netlist=${TOP_NETLIST:-build/ness_tf/results/asap7/ness_tf/base/1_2_yosys.v}
mkdir -p "$build"
passed=0
failed=0

# Note a netlist that is older than the RTL of its level: netlist, level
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
  local name=$1 top=$2 gates=() status
  if [[ $name == *netlist* ]]; then
    gates=(--gates)
  fi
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
{ design_files ness_tf; memory_models; gate_model; echo tb/ness_tf_reset_tb.sv; } > "$build/top_rtl.f"
run top_rtl ness_tf_reset_tb
{ design_files tf_tile; memory_models; gate_model; echo tb/tf_tile_reset_tb.sv; } > "$build/tile_rtl.f"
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
    { cat "$build/cells.f"; memory_models; echo "$tile_netlist"; echo tb/tf_tile_reset_tb.sv; } > "$build/tile_netlist.f"
    run tile_netlist tf_tile_reset_tb
    if [ ! -f "$top_netlist" ]; then
      echo "reset x: no top netlist at $top_netlist"
      failed=$((failed + 1))
    else
      note_age "$top_netlist" ness_tf
      { cat "$build/cells.f"; memory_models; echo "$tile_netlist"; echo "$top_netlist"; echo tb/ness_tf_reset_tb.sv; } \
        > "$build/top_netlist.f"
      run top_netlist ness_tf_reset_tb
    fi
  fi
fi

echo "reset x: $passed passed, $failed failed"
[ $failed -eq 0 ]
