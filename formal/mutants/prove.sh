#!/usr/bin/env bash
# Equivalence proofs of surviving mutants

set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${MUTANT_BUILD:-$repo/build/mutants}
limit=${MUTANT_TIMEOUT:-1200}

peak_files="rtl/common/tf_clock_gate.sv rtl/tile/tf_classifier.sv rtl/tile/tf_interp.sv rtl/tile/tf_peak_finder.sv"

# name | top module | parameters | lemmas | files
mutant_table() {
  cat <<TABLE
interp_sign_a|tf_peak_finder|-|interp_sign_a.sv|$peak_files
load_row_17|tf_peak_finder|-|load_row_17.sv|$peak_files
TABLE
}

# a mutant that the testbenches kill, which must fail here too
negative_table() {
  cat <<TABLE
sequencer_idle|tf_sequencer|LANES=8|-|rtl/tile/tf_sequencer.sv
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
    --negative) table=negative_table ;;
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

# Prove one mutant and print its result line
prove() {
  local name=$1 top=$2 parameters=$3 lemmas=$4
  shift 4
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
        how=$(grep -o 'Invariant F\[[0-9]*\]' "$folder/check/engine_0/logfile.txt" | tail -1 || true)
        [ -n "$how" ] && how="abc pdr, invariant at frame ${how//[^0-9]/}"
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

mkdir -p "$build"
failed=0
found=0
while IFS='|' read -r name top parameters lemmas files; do
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    continue
  fi
  found=$((found + 1))
  # shellcheck disable=SC2086
  prove "$name" "$top" "$parameters" "$lemmas" $files || failed=$((failed + 1))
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
