#!/bin/sh
# ---------------------------------------------------------------------------
# run_ahb_status_reset.sh   Build and run the STATUS core-reset unit test
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_ahb_status_reset.sh [base|bad] [iverilog|verilator|sim4]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${1:-base}
simulator=${2:-iverilog}
out=${AHB_STATUS_RESET_OUT:-$root/build/unit/ahb_status_reset}/$revision
rm -rf "$out"
mkdir -p "$out"

# RTL of the revision
case $revision in
    base)
        rtl=$root/rtl
        ;;
    bad)
        # STATUS takes bits 0 to 4 from the copies unmasked, which the status
        # crossing clears one hclk edge after CORE_RESET rises.
        mkdir -p "$out/src"
        cp -r "$root/rtl" "$out/src/"
        rtl=$out/src/rtl
        sed -i 's/core_ready ? snap_status : 5'"'"'d0/snap_status/' "$rtl/fde_regs.v"
        if cmp -s "$root/rtl/fde_regs.v" "$rtl/fde_regs.v"; then
            echo "bad copy: the edit of fde_regs.v did not apply"
            exit 1
        fi
        ;;
    *)
        echo "unknown revision $revision"
        exit 1
        ;;
esac

sources="$root/tests/unit/ahb_status_reset_tb.v
$rtl/fde_ahb.v
$rtl/fde_ahb_slave.v
$rtl/fde_regs.v
$rtl/fde_cdc_word.v
$rtl/fde_cdc_event.v
$rtl/fde_reset_flag.v
$rtl/fde_sync2.v
$rtl/fde_rst_sync.v"

log=$out/run.log
build_log=$out/build.log

# a build that fails stops the run with its log
case $simulator in
    verilator)
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module ahb_status_reset_tb --Mdir "$out/obj" -o ahb_status_reset_tb $sources \
            > "$build_log" 2>&1 || { cat "$build_log"; exit 1; }
        "$out/obj/ahb_status_reset_tb" > "$log" 2>&1 || true
        ;;
    sim4)
        ${SIM4_RUN:-$root/tools/sim4.sh} ahb_status_reset_tb 1 -- $sources > "$log" 2>&1 || true
        ;;
    *)
        iverilog -g2005 -Wall -s ahb_status_reset_tb -o "$out/ahb_status_reset_tb.vvp" $sources \
            > "$build_log" 2>&1 || { cat "$build_log"; exit 1; }
        vvp -n "$out/ahb_status_reset_tb.vvp" > "$log" 2>&1 || true
        ;;
esac

# a run passes only with its PASS line and no FAIL line
grep '^FAIL' "$log" | head -20 || true
grep -E '^[0-9]+ reads' "$log" || echo "no result line"
if grep -q '^PASS ahb_status_reset_tb' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "PASS ahb_status_reset_tb $revision ($simulator)"
else
    echo "FAIL ahb_status_reset_tb $revision ($simulator)"
    exit 1
fi
