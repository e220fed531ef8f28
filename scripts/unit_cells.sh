#!/bin/bash
# Cells by unit of both levels

set -euo pipefail

cd "$(dirname "$0")/.."
PROJECT_DIR=$PWD
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NUM_CORES=${NUM_CORES:-2}
OUT_DIR=$(realpath -m "${UNIT_CELLS_DIR:-build/unit_cells}")
TILE_VIEWS=$(realpath -m "${TILE_VIEWS:-build/tf_tile/views}")

fail() {
  echo "unit_cells: FAILED, $*"
  exit 1
}

design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json"
}

# Keep every unit as a module of its own. Synthesis then builds each one
# within its borders, so the sum can differ a little from the flow's netlist.
SPINE_UNITS="tf_sync tf_reset_ctrl tf_ahb_slave tf_cfg_cdc tf_cfg_master tf_link_rx tf_window_match
  tf_dispatch tf_spine_station tf_merge tf_track_merge tf_status"
TILE_UNITS="tf_hit_in tf_hit_buffer tf_tile_cfg tf_sequencer tf_receptor_mem tf_engine_lane
  tf_peak_finder tf_interp tf_classifier tf_edge_xchg tf_track_out"

# copy the tile's timing view, which may be replaced while this runs
mkdir -p "$OUT_DIR/tile_views"
for view in tf_tile.lef tf_tile_slow.lib tf_tile_fast.lib; do
  [ -r "$TILE_VIEWS/$view" ] || fail "cannot read $TILE_VIEWS/$view"
  cp "$TILE_VIEWS/$view" "$OUT_DIR/tile_views/"
done

# synthesize one level with its units kept
synthesize() {
  local level=$1 units=$2
  local work=$OUT_DIR/$level
  local netlist=$work/results/asap7/$level/base/1_2_yosys.v
  echo "unit_cells: synthesizing $level with its units kept, $NUM_CORES threads"
  rm -rf "$work"
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PROJECT_DIR/flow/$level/config.mk" WORK_HOME="$work" NUM_CORES="$NUM_CORES" \
    RTL_FILES="$(design_files "$level")" SCAN_EXCLUDE_MODULES="$(echo $units)" \
    TILE_VIEWS="$OUT_DIR/tile_views" do-netlist > "$OUT_DIR/$level.log" 2>&1 \
    || fail "synthesis of $level, see $OUT_DIR/$level.log"
  [ -s "$netlist" ] || fail "synthesis of $level wrote no netlist, see $OUT_DIR/$level.log"
  echo "unit_cells: $level netlist $netlist"
}

synthesize ness_tf "$SPINE_UNITS"
synthesize tf_tile "$TILE_UNITS"

# count the cells of each unit, against the flow's own netlist where given
for level in ness_tf tf_tile; do
  flat_option=()
  if [ -n "${FLOW_BUILD:-}" ]; then
    flat=$FLOW_BUILD/$level/results/asap7/$level/base/1_2_yosys.v
    [ -r "$flat" ] || fail "cannot read $flat"
    flat_option=(--flat-netlist "$flat")
  fi
  python3 scripts/unit_cells.py --level "$level" \
    --netlist "$OUT_DIR/$level/results/asap7/$level/base/1_2_yosys.v" "${flat_option[@]}" \
    | tee "$OUT_DIR/$level.txt"
done
echo "unit_cells: done, tables in $OUT_DIR"
