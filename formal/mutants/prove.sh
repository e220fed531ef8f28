#!/usr/bin/env bash
# Equivalence proofs of surviving mutants

set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${MUTANT_BUILD:-$repo/build/mutants}
limit=${MUTANT_TIMEOUT:-1200}

peak_files="rtl/common/tf_clock_gate.sv rtl/tile/tf_classifier.sv rtl/tile/tf_interp.sv rtl/tile/tf_peak_finder.sv"

# The top holds every tile's reset low for core_hold cycles at least, which
# the reset proofs below show. The sequencer proofs assume the shorter
# sequencer_hold, which is enough for them.
core_hold=32
sequencer_hold=8

# Read the sequencer's outputs as the tile does. The tile's blocks ignore
# these outputs in a reset cycle, and the lanes use hit_u and hit_v three
# cycles after the fact, in weighted slots only.
tile_reads="--unread-in-reset idle,slot_valid,slot_weighted,snap_done --read-when hit_u:slot_weighted:3 --read-when hit_v:slot_weighted:3"

# name | top module | parameters | lemmas | miter options | files
mutant_table() {
  cat <<TABLE
interp_sign_a|tf_peak_finder|-|interp_sign_a.sv|-|$peak_files
load_row_17|tf_peak_finder|-|load_row_17.sv|-|$peak_files
stage_valid_reset|tf_sequencer|LANES=8|-|$tile_reads --reset-hold $sequencer_hold|rtl/tile/tf_sequencer.sv
snap_done_reset|tf_sequencer|LANES=8|-|$tile_reads --reset-hold $sequencer_hold|rtl/tile/tf_sequencer.sv
TABLE
}

# Mutants that the testbenches kill, which must fail here too. The reset
# mutants are those above, with reset free after the first step.
negative_table() {
  cat <<TABLE
sequencer_idle|tf_sequencer|LANES=8|-|-|rtl/tile/tf_sequencer.sv
stage_valid_reset|tf_sequencer|LANES=8|-|$tile_reads|rtl/tile/tf_sequencer.sv
snap_done_reset|tf_sequencer|LANES=8|-|$tile_reads|rtl/tile/tf_sequencer.sv
TABLE
}

# Check the tools
for tool in python3 yosys yosys-abc yosys-smtbmc yices-smt2 sby timeout; do
  command -v "$tool" > /dev/null || { echo "prove: $tool not found" >&2; exit 2; }
done

table=mutant_table
selected=()
for argument in "$@"; do
  case $argument in
    --negative) table=negative_table; build=$build/negative ;;
    -*) echo "prove: unknown option $argument" >&2; exit 2 ;;
    *) selected+=("$argument") ;;
  esac
done

# Write a job for sby: folder, name, mode, engine, extra options
write_job() {
  local folder=$1 name=$2 mode=$3 engine=$4
  shift 4
  {
    echo "[options]"
    echo "mode $mode"
    echo "timeout $limit"
    printf '%s\n' "$@"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_rtlil $name.il"
    echo "prep -top miter"
    echo
    echo "[files]"
    echo "$folder/$name.il"
  } > "$folder/$name.sby"
}

# Run a job and print its verdict: PASS, FAIL, TIMEOUT, or what sby gave
run_job() {
  local folder=$1 name=$2
  (cd "$folder" && timeout $((limit + 120)) sby -f "$name.sby" > "$name.log" 2>&1) || true
  sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$folder/$name/logfile.txt" 2>/dev/null | tail -1
}

# Print the result line of a failed job
report_trace() {
  local name=$1 folder=$2 job=$3 label=$4 seconds=$5
  local trace
  trace=$(find "$folder/$job/engine_0" -name 'trace*.vcd' ! -name '*induct*' 2>/dev/null | head -1)
  if [ -z "$trace" ]; then
    echo "RESULT $name: NOT PROVED ($label failed but gave no trace, see $folder/$job)"
    return
  fi
  if python3 "$here/trace.py" "$trace" > "$folder/difference.txt" 2>&1; then
    sed 's/^/prove: /' "$folder/difference.txt"
    echo "RESULT $name: NOT PROVED (counterexample from $label, outputs differ at $(head -1 "$folder/difference.txt" | grep -o 'step [0-9]*'), $seconds s, trace $trace)"
  else
    echo "RESULT $name: NOT PROVED ($label failed on a lemma, not on an output, trace $trace)"
  fi
}

# Prove the length of the core reset and print its result line. The
# synchronizer's flops have an asynchronous reset, so every flop is modelled
# on a finer global clock (multiclock), on which rst_n can also change
# between two edges of clk.
prove_core_hold() {
  local folder=$build/reset_hold
  local start=$SECONDS

  echo "prove: reset_hold: core_rst_n low for $core_hold cycles, running pdr, time limit $limit s"
  rm -rf "$folder"
  mkdir -p "$folder"
  cat > "$folder/check.sby" <<JOB
[options]
mode prove
multiclock on
timeout $limit

[engines]
abc pdr

[script]
read_slang reset_hold.sv tf_reset_ctrl.sv tf_sync.sv --top reset_hold -G HOLD=$core_hold
prep -top reset_hold

[files]
$here/reset_hold.sv
$repo/rtl/spine/tf_reset_ctrl.sv
$repo/rtl/common/tf_sync.sv
JOB
  local verdict
  verdict=$(run_job "$folder" check)
  local seconds=$((SECONDS - start))
  if [ "$verdict" = PASS ] && grep -q clk2fflogic "$folder/check/model/design_prep.ys" 2> /dev/null; then
    echo "RESULT reset_hold: PROVED (unbounded, abc pdr on the multiclock model, every reset of core_rst_n after a high cycle lasts $core_hold cycles or more, $seconds s)"
    return 0
  fi
  echo "RESULT reset_hold: NOT PROVED (${verdict:-no answer} after $seconds s, see $folder/check)"
  return 1
}

# Check that each sequencer's reset is core_rst_n through plain flops
check_reset_chain() {
  local folder=$build/reset_chain
  local start=$SECONDS

  echo "prove: reset_chain: tracing the reset of every tile from core_rst_n"
  rm -rf "$folder"
  mkdir -p "$folder"
  local files
  files=$(cd "$repo" && find rtl -name '*.sv' | sort)
  # shellcheck disable=SC2086
  if ! (cd "$repo" && yosys -q -l "$folder/chain.log" -y "$here/reset_chain.py" -- --stubs "$folder/stubs.v" $files) > "$folder/chain.out" 2>&1; then
    echo "RESULT reset_chain: NOT PROVED ($(tail -1 "$folder/chain.out"), see $folder)"
    return 1
  fi
  local seconds=$((SECONDS - start))
  local delays
  delays=$(sed -n 's/^chain: delays //p' "$folder/chain.out")
  if [ -z "$delays" ]; then
    echo "RESULT reset_chain: NOT PROVED (the check gave no delays, see $folder)"
    return 1
  fi
  sed -n 's/^chain: /prove: reset_chain: /p' "$folder/chain.out"
  echo "RESULT reset_chain: PROVED (structural, core_rst_n delayed by $delays, $seconds s)"
}

# Prove one mutant and print its result line
prove() {
  local name=$1 top=$2 parameters=$3 lemmas=$4 extra=$5
  shift 5
  local folder=$build/$name
  local start=$SECONDS

  echo "prove: $name: copying the RTL into $folder"
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 "$here/mutate.py" original "$repo" "$folder/original" "$@"
  python3 "$here/mutate.py" "$name" "$repo" "$folder/mutant" "$@"

  local options=(--top "$top" --original "$folder/original" --mutant "$folder/mutant")
  if [ "$parameters" != - ]; then
    options+=(--parameter "$parameters")
  fi

  echo "prove: $name: building the miter of $top"
  if [ "$lemmas" != - ]; then
    options+=(--lemmas "$here/$lemmas")
  fi
  if [ "$extra" != - ]; then
    # shellcheck disable=SC2206
    options+=($extra)
  fi
  if ! yosys -q -l "$folder/miter.log" -y "$here/miter.py" -- "${options[@]}" --output "$folder/check.il" "$@"; then
    echo "RESULT $name: NOT PROVED (the miter could not be built, see $folder/miter.log)"
    return 1
  fi

  # With lemmas the property is inductive at depth 1. Without, PDR has to
  # find the invariant. Either answers for every depth.
  local engine=pdr
  if [ "$lemmas" != - ]; then
    engine=induction
    write_job "$folder" check prove "smtbmc yices" "depth 1"
  else
    write_job "$folder" check prove "abc pdr"
  fi
  echo "prove: $name: running $engine, time limit $limit s"
  local verdict
  verdict=$(run_job "$folder" check)
  local seconds=$((SECONDS - start))

  case $verdict in
    PASS)
      local how
      if [ "$engine" = pdr ]; then
        # PDR names the frame in one of two ways, the second with assumptions
        how=$(grep -o 'Invariant F\[[0-9]*\]\|Proved output 0 in frame [0-9]*' "$folder/check/engine_0/logfile.txt" | tail -1 | grep -o '[0-9]*' | tail -1 || true)
        [ -n "$how" ] && how="abc pdr, invariant at frame $how"
      else
        grep -q 'successful proof by k-induction' "$folder/check/logfile.txt" && how="k-induction at depth 1, smtbmc with yices"
      fi
      if [ -z "$how" ]; then
        echo "RESULT $name: NOT PROVED (the proof passed but its log could not be read, see $folder/check)"
        return 1
      fi
      echo "RESULT $name: PROVED (unbounded, $how, $seconds s)"
      return 0 ;;
    FAIL)
      report_trace "$name" "$folder" check "$engine" "$seconds"
      return 1 ;;
    *)
      echo "RESULT $name: NOT PROVED (${verdict:-no answer} after $seconds s, see $folder/check)"
      return 1 ;;
  esac
}

if [ "$sequencer_hold" -gt "$core_hold" ]; then
  echo "prove: the sequencer proofs assume a longer reset than the top gives" >&2
  exit 2
fi

mkdir -p "$build"
failed=0
found=0
wanted() {
  [ ${#selected[@]} -eq 0 ] || [[ " ${selected[*]} " == *" $1 "* ]]
}

# Prove the reset length at the tiles
if [ "$table" = mutant_table ]; then
  if wanted reset_hold; then
    found=$((found + 1))
    prove_core_hold || failed=$((failed + 1))
  fi
  if wanted reset_chain; then
    found=$((found + 1))
    check_reset_chain || failed=$((failed + 1))
  fi
fi

while IFS='|' read -r name top parameters lemmas extra files; do
  wanted "$name" || continue
  found=$((found + 1))
  # shellcheck disable=SC2086
  prove "$name" "$top" "$parameters" "$lemmas" "$extra" $files || failed=$((failed + 1))
done < <($table)

if [ "$found" -eq 0 ]; then
  echo "prove: no mutant named ${selected[*]}" >&2
  exit 2
fi
if [ "$failed" -ne 0 ]; then
  echo "prove: $failed of $found proofs did not hold"
  exit 1
fi
echo "prove: all $found proofs hold"
