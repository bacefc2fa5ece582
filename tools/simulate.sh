#!/usr/bin/env bash
# Four-state simulation
# Usage: simulate.sh TOP [NAME=VALUE ...] -- FILE ... [+PLUSARG ...]
set -euo pipefail

top=$1
shift

# Collect the top's parameters
parameters=()
while (($#)) && [[ $1 != -- ]]; do
    parameters+=(-G "$1")
    shift
done
[[ ${1:-} == -- ]] && shift

exec poppy sim --top "$top" "${parameters[@]}" "$@"
