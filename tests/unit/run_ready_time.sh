#!/bin/sh
# ---------------------------------------------------------------------------
# run_ready_time.sh   Build and run the estimator ready-time sweep
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_ready_time.sh PERIOD LIMIT [iverilog|verilator|sim4] [+PLUSARG ...]
# READY_TIME_TAPS sets NP_TAPS (1 or 2). The testbench takes +expect=N,
# +phase_first=N, +phase_last=N, +phase_step=N and +seed=N.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 2 ]; then
    echo "usage: run_ready_time.sh PERIOD LIMIT [iverilog|verilator|sim4] [+PLUSARG ...]"
    exit 1
fi
period=$1
limit=$2
shift 2
simulator=sim4
if [ $# -gt 0 ]; then
    simulator=$1
    shift
fi
taps=${READY_TIME_TAPS:-1}
out=${READY_TIME_OUT:-$root/build/unit/ready_time}/period${period}_np$taps
rm -rf "$out"
mkdir -p "$out"

sources="$root/tests/unit/ready_time_tb.v $root/rtl/*.v $root/tb/models/*.v"
plusargs="+period=$period +limit=$limit $*"

log=$out/run.log
build_log=$out/build.log

# a build that fails stops the run with its log
start=$(date +%s)
case $simulator in
    verilator)
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module ready_time_tb -GNP_TAPS=$taps --Mdir "$out/obj" -o ready_time_tb $sources \
            > "$build_log" 2>&1 || { cat "$build_log"; exit 1; }
        "$out/obj/ready_time_tb" $plusargs > "$log" 2>&1 || true
        ;;
    sim4)
        ${SIM4_RUN:-$root/tools/sim4.sh} ready_time_tb 1 -G NP_TAPS=$taps $plusargs -- $sources \
            > "$log" 2>&1 || true
        ;;
    iverilog)
        iverilog -g2012 -s ready_time_tb -Pready_time_tb.NP_TAPS=$taps \
            -o "$out/ready_time_tb.vvp" $sources > "$build_log" 2>&1 \
            || { cat "$build_log"; exit 1; }
        vvp -n "$out/ready_time_tb.vvp" $plusargs > "$log" 2>&1 || true
        ;;
    *)
        echo "unknown simulator $simulator"
        exit 1
        ;;
esac
seconds=$(( $(date +%s) - start ))

# a run passes only with its PASS line and no FAIL line
grep '^FAIL' "$log" | head -20 || true
grep -E '^period [0-9]+: worst' "$log" || echo "no result line"
if grep -q "^PASS ready_time_tb period $period" "$log" && ! grep -q '^FAIL' "$log"; then
    echo "PASS ready_time_tb period $period, NP_TAPS $taps, $seconds s ($simulator)"
else
    echo "FAIL ready_time_tb period $period, NP_TAPS $taps, $seconds s ($simulator)"
    exit 1
fi
