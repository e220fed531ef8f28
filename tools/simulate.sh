#!/bin/bash
# Four-state simulation

set -uo pipefail

simulator=${SIM_EXE:-poppy}
threads=${SIM_THREADS:-4}
options=()

# cap the threads
if ! [[ $threads =~ ^[0-9]+$ ]] || [ "$threads" -lt 1 ] || [ "$threads" -gt 4 ]; then
  threads=4
fi

# Netlists run with the kit's cell models. Their specify blocks are left out,
# so that the cells have no delay.
while [ $# -gt 0 ]; do
  case $1 in
    --gates) options+=(-nospecify); shift ;;
    --seed) options+=(--seed "$2"); shift 2 ;;
    *) break ;;
  esac
done

if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh [--gates] [--seed N] FILE_LIST TOP [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
shift 2

# check the inputs
if [ ! -f "$files" ]; then
  echo "simulate: no file list $files" >&2
  exit 2
fi
if ! command -v "$simulator" > /dev/null; then
  echo "simulate: $simulator is not installed" >&2
  exit 2
fi

# compile and run; the simulator exits 1 on \$error, \$fatal or a failed assertion
"$simulator" sim --threads "$threads" "${options[@]}" --top "$top" -f "$files" "$@"
