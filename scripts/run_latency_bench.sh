#!/bin/bash
# Ness-TF latency bench

set -euo pipefail

cd "$(dirname "$0")/.."
source scripts/sim_files.sh
if ! problem=$(check_variant); then
  echo "latency bench: FAILED, $problem"
  exit 1
fi
build=$(variant_folder build/tb)/latency
benches=$(bench_folder "$top_design")
mkdir -p "$build"

# list the design, the memory models, the clock gate cell and the bench
echo "latency bench: collecting sources of $top_design, outputs in $build"
{
  design_files "$top_design"
  echo sim/fakeram_256x64.v
  echo sim/fakeram7_64x256.v
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$benches/ness_tf_latency_tb.sv"
} > "$build/files.f"
while read -r file; do
  [ -f "$file" ] || { echo "latency bench: FAILED, no $file"; exit 1; }
done < "$build/files.f"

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
