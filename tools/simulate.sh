#!/bin/bash
set -uo pipefail

start=()
delays=(-nospecify)
while true; do
    case "${1:-}" in
        --random-start) start=(-initreg "random:$2"); shift 2 ;;
        # RTL that instantiates kit cells keeps the cells' own delays, so that a reset held from time
        # zero reaches the registers after they wait for it.
        --timed) delays=(); shift ;;
        *) break ;;
    esac
done
log=$1
top=$2
shift 2
read -ra models <<< "${CELL_MODELS:?CELL_MODELS comes from tools/checks.mk}"

# Four states from X, or with every cell's flops and latches drawn at random. The cells' specify
# blocks are off unless --timed, so netlists run at zero delay.
${POPPY:-poppy} sim "${delays[@]}" --top "$top" --seed 1 --threads 1 --build-threads 1 "${start[@]}" \
    "${models[@]}" "$@" > "$log" 2>&1
status=$?
tail -n 3 "$log"
exit $status
