#!/bin/sh
# ---------------------------------------------------------------------------
# netlist_sim.sh   Gate-level simulation of a netlist testbench
# ---------------------------------------------------------------------------
# usage: tools/netlist_sim.sh TOP [NAME=VALUE ...] -- SOURCE ...
# Runs in the current folder with the macros given, timing checks off.

set -u
top=$1
shift
defines=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    defines="$defines -D$1"
    shift
done
[ $# -gt 0 ] && shift

exec poppy sim --top "$top" -nospecify --threads 2 --build-threads 2 $defines "$@"
