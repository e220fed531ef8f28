#!/usr/bin/env bash
# Protocol models and their mutants
set -uo pipefail
cd "$(dirname "$0")/.."

models=model/protocol
work=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
mutant_limit=${MUTANT_LIMIT:-300}
mkdir -p "$work"

# Deadlock rule of each model. The hit switch has an idle self-loop, so only
# a state with no rule enabled counts there. The pipeline's clock is always
# enabled, so a state that only repeats itself counts.
declare -A deadlock=([hit_switch]=stuck)

passed=0
failed=0

# Build the checker of one model: source, binary, threads. Values are held
# in 32 bits, because the narrow type that the checker picks by itself
# overflows on the pipeline's choice of 0 to 255.
build() {
    local name
    name=$(basename "$1" .m)
    rumur --threads "$3" --value-type int32_t --deadlock-detection "${deadlock[$name]:-stuttering}" \
        "$1" --output "$2.c" > "$2.rumur.log" 2>&1 &&
    gcc -std=c11 -O2 -mcx16 "$2.c" -o "$2" -lpthread
}

# Print the state count and time of a finished run
summary() {
    grep -E '^[[:space:]]+[0-9]+ states, ' "$1" | tail -1 | sed -E 's/^[[:space:]]+//'
}

# Print the first error of a run, if any
first_error() {
    {
        grep -A2 'error trace for' "$1" | sed -n 3p
        grep -m1 'liveness property' "$1"
    } | head -1 | sed -E 's/^[[:space:]]+//'
}

# Check every model
for source in "$models"/*.m; do
    name=$(basename "$source" .m)
    echo "model $name: building"
    if ! build "$source" "$work/$name" "$threads"; then
        echo "model $name: FAIL, no checker built (see $work/$name.rumur.log)"
        failed=$((failed + 1))
        continue
    fi
    echo "model $name: checking with $threads threads"
    start=$SECONDS
    "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    elapsed=$((SECONDS - start))
    if [ $status -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
        echo "model $name: pass in ${elapsed} s, $(summary "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "model $name: FAIL in ${elapsed} s: $(first_error "$work/$name.log")"
        echo "  trace in $work/$name.log"
        failed=$((failed + 1))
    fi
done

# Check one mutant: patch. The result goes to the scratch folder, because
# the mutants run side by side.
check_mutant() {
    local patch=$1 mutant model expect scratch start elapsed found steps
    mutant=$(basename "$patch" .patch)
    model=$(sed -n 's/^--- \([a-z_]*\)\.m.*/\1/p' "$patch" | head -1)
    expect=$(sed -n 's/^Expect: //p' "$patch" | head -1)
    scratch="$work/mutants/$mutant"
    rm -rf "$scratch"
    mkdir -p "$scratch"
    cp "$models/$model.m" "$scratch/"
    echo fail > "$scratch/result"
    if ! patch -s -p0 -d "$scratch" < "$patch"; then
        echo "mutant $mutant: FAIL, patch does not apply to $model"
        return
    fi
    if ! build "$scratch/$model.m" "$scratch/$model" 1; then
        echo "mutant $mutant: FAIL, no checker built (see $scratch/$model.rumur.log)"
        return
    fi
    start=$SECONDS
    timeout "$mutant_limit" "$scratch/$model" > "$work/$mutant.trace" 2>&1
    elapsed=$((SECONDS - start))
    found=$(first_error "$work/$mutant.trace")
    if [ -n "$found" ] && [[ "$found" == *"$expect"* ]]; then
        steps=$(grep -c ' fired\.$' "$work/$mutant.trace")
        echo "mutant $mutant of $model: fails as expected in ${elapsed} s after $((steps - 1)) steps, $(summary "$work/$mutant.trace")"
        echo pass > "$scratch/result"
    elif [ -n "$found" ]; then
        echo "mutant $mutant of $model: FAIL, expected \"$expect\" but found \"$found\""
    else
        echo "mutant $mutant of $model: FAIL, survived for ${elapsed} s"
    fi
}

# Check that every mutant fails as expected, one thread each. One thread
# gives the shortest trace, and the same one on every run.
patches=("$models"/mutants/*.patch)
echo "mutants: checking ${#patches[@]}, $threads at a time"
for patch in "${patches[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n
    done
    check_mutant "$patch" &
done
wait

for patch in "${patches[@]}"; do
    if [ "$(cat "$work/mutants/$(basename "$patch" .patch)/result")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo
echo "models: $passed passed, $failed failed"
[ $failed -eq 0 ]
