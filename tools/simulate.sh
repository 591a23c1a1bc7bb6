#!/usr/bin/env bash
# Four-state simulation of a testbench in Poppy
# Usage: simulate.sh FILE_LIST TOP SEED [+PLUSARG ...]
set -euo pipefail

files=$1
top=$2
seed=$3
shift 3

exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads 4 "$@"
