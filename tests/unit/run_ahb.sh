#!/bin/sh
# ---------------------------------------------------------------------------
# run_ahb.sh   Build and run the register-file unit test
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_ahb.sh [iverilog|verilator]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ahb
simulator=${1:-iverilog}
mkdir -p "$out"

sources="$root/tests/unit/ahb_tb.v
$root/rtl/fde_ahb.v
$root/rtl/fde_ahb_slave.v
$root/rtl/fde_regs.v
$root/rtl/fde_cdc_word.v
$root/rtl/fde_cdc_event.v
$root/rtl/fde_reset_flag.v
$root/rtl/fde_sync2.v
$root/rtl/fde_rst_sync.v"

status=0
for taps in 1 2; do
    log=$out/ahb_tb_np$taps.log
    build_log=$out/build_np$taps.log
    rm -f "$log"

    # a build that fails stops the run with its log
    if [ "$simulator" = verilator ]; then
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module ahb_tb -GNP_TAPS=$taps \
            --Mdir "$out/obj_np$taps" -o ahb_tb $sources > "$build_log" 2>&1 \
            || { cat "$build_log"; exit 1; }
        "$out/obj_np$taps/ahb_tb" > "$log" 2>&1 || true
    else
        iverilog -g2005 -Wall -s ahb_tb -Pahb_tb.NP_TAPS=$taps \
            -o "$out/ahb_tb_np$taps.vvp" $sources > "$build_log" 2>&1 \
            || { cat "$build_log"; exit 1; }
        vvp -n "$out/ahb_tb_np$taps.vvp" > "$log" 2>&1 || true
    fi

    # a run passes only with its PASS line and no FAIL line
    grep -E '^(FAIL|info)' "$log" | head -40 || true
    grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" || echo "no result line"
    if grep -q '^PASS ahb_tb' "$log" && ! grep -q '^FAIL' "$log"; then
        echo "PASS ahb_tb NP_TAPS=$taps ($simulator)"
    else
        echo "FAIL ahb_tb NP_TAPS=$taps ($simulator)"
        status=1
    fi
done
exit $status
