#!/bin/bash
# Track link trace, release 1.0 against the ECO

set -uo pipefail

usage() {
  echo "usage: eco/track_trace.sh [--patched DIR] [--seed N] [TEST]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

patched=
seed=7
test=routing
while [ $# -gt 0 ]; do
  case $1 in
    --patched) [ $# -ge 2 ] || usage; patched=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
    -*) usage ;;
    *) test=$1; shift ;;
  esac
done

out=$root/build/eco/track_trace
mkdir -p "$out"
rm -f "$out"/*.trace "$out"/*.log "$out"/*.err "$out"/*.f

# build the patched copy, unless another one is given
if [ -z "$patched" ]; then
  echo "track trace: building the patched sources"
  make --no-print-directory eco-sources || { echo "track trace: FAILED, make eco-sources"; exit 1; }
  patched=$root/build/eco/src
fi
patched=$(cd "$patched" 2>/dev/null && pwd) || { echo "track trace: FAILED, no folder $patched"; exit 1; }
for file in tb/ness_tf_tb.sv "tests/cases/$test.hex"; do
  [ -f "$patched/$file" ] || { echo "track trace: FAILED, $patched/$file is missing"; exit 1; }
done

# The bench writes no files, so a top of its own holds the bench and prints
# the track ports at every falling clk edge, where they are stable.
cat > "$out/track_probe.sv" <<'EOF'
`timescale 1ns / 1ps

module track_probe;
  ness_tf_tb bench ();

  always @(negedge bench.clk)
    $display("TRACE %0d %b %h %b %b %h %b", bench.cycle, bench.trk_valid[0], bench.trk_data[0], bench.trk_ready[0],
             bench.trk_valid[1], bench.trk_data[1], bench.trk_ready[1]);
endmodule
EOF

# list the sources of one side with full paths
source scripts/sim_files.sh
file_list() {
  local design=$1 prefix=$2 folder=$3 tb=$4
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" |
    sed "s#^$prefix#$folder#"
  memory_models | sed "s#^#$root/#"
  gate_model
  echo "$tb"
  echo "$out/track_probe.sv"
}
file_list designs/ness_tf.json "" "$root/" "$root/tb/ness_tf_tb.sv" > "$out/release.f"
file_list eco/ness_tf_eco1.json build/eco/src/ "$patched/" "$patched/tb/ness_tf_tb.sv" > "$out/patched.f"

# simulate one side from the folder that holds its cases
simulate() {
  local side=$1 folder=$2
  echo "track trace: $side, $test with seed $seed, log in $out/$side.log"
  (cd "$folder" && "$root/tools/simulate.sh" --seed "$seed" "$out/$side.f" track_probe "+test=$test" "+seed=$seed" \
     +period_ns=0.941) > "$out/$side.log" 2> "$out/$side.err"
  local status=$?
  grep '^TRACE ' "$out/$side.log" | cut -d' ' -f2- > "$out/$side.trace"
  if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$out/$side.log"; then
    echo "track trace: FAILED, the $side simulation failed (exit code $status)"
    tail -n 5 "$out/$side.log"
    return 1
  fi
  if [ ! -s "$out/$side.trace" ]; then
    echo "track trace: FAILED, the $side trace is empty"
    return 1
  fi
}
simulate release "$root" || exit 1
simulate patched "$patched" || exit 1

# count cycles and moved words
summary() {
  awk '{ if ($2 == 1 && $4 == 1) moved0++; if ($5 == 1 && $7 == 1) moved1++;
         if ($4 == 0) stall0++; if ($7 == 0) stall1++ }
       END { printf "%d cycles, %d and %d words moved, ready low in %d and %d cycles\n",
             NR, moved0, moved1, stall0, stall1 }' "$1"
}
echo "track trace: release, $(summary "$out/release.trace")"
echo "track trace: patched, $(summary "$out/patched.trace")"

# the run must hold ready low on both links now and then
if ! awk '$4 == 0 { low0 = 1 } $7 == 0 { low1 = 1 } END { exit !(low0 && low1) }' "$out/release.trace"; then
  echo "track trace: FAILED, $test never holds ready low on both track links"
  exit 1
fi

# compare cycle by cycle
if ! cmp -s "$out/release.trace" "$out/patched.trace"; then
  echo "track trace: FAILED, the traces differ (cycle valid0 data0 ready0 valid1 data1 ready1)"
  diff "$out/release.trace" "$out/patched.trace" | head -n 20
  echo "track trace: $(diff "$out/release.trace" "$out/patched.trace" | grep -c '^<') lines differ"
  exit 1
fi
echo "track trace: passed, $(wc -l < "$out/release.trace") cycles equal on both track links"
