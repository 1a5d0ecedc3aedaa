#!/bin/sh
# ---------------------------------------------------------------------------
# sim4.sh   Four-state RTL simulation of a testbench
# ---------------------------------------------------------------------------
# usage: tools/sim4.sh TOP SEED [+PLUSARG ...] -- SOURCE ...
# Exits 1 on an error or a failed assertion in the run.

set -u
top=$1
seed=$2
shift 2
plusargs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    plusargs="$plusargs $1"
    shift
done
[ $# -gt 0 ] && shift

exec poppy sim --top "$top" --seed "$seed" --threads 2 --build-threads 2 $plusargs "$@"
