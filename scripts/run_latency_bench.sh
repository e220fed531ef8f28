#!/bin/bash
# Ness-TF latency bench

set -euo pipefail

cd "$(dirname "$0")/.."
build=build/tb/latency
mkdir -p "$build"

# list the design, the memory models, the clock gate cell and the bench
echo "latency bench: collecting sources"
{
  python3 -c 'import json; print("\n".join(json.load(open("designs/ness_tf.json"))["files"]))'
  echo sim/fakeram_256x64.v
  echo sim/fakeram7_64x256.v
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo tb/ness_tf_latency_tb.sv
} > "$build/files.f"

# run it
echo "latency bench: simulating, log in $build/latency.log, simulator messages in $build/latency.err"
status=0
tools/simulate.sh "$build/files.f" ness_tf_latency_tb +period_ns=0.941 2> "$build/latency.err" | tee "$build/latency.log" ||
  status=$?

# report
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$build/latency.log")" = "BENCH PASS" ]; then
  echo "latency bench: passed"
else
  echo "latency bench: FAILED, simulator exit code $status"
  exit 1
fi
