#!/bin/sh
# ---------------------------------------------------------------------------
# run_cdc_word_reset.sh   Build and run the held-word source-reset test
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_cdc_word_reset.sh [base|bad] [iverilog|verilator|sim4]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${1:-base}
simulator=${2:-iverilog}
out=${CDC_WORD_RESET_OUT:-$root/build/unit/cdc_word_reset}/$revision
rm -rf "$out"
mkdir -p "$out"

# RTL of the revision
case $revision in
    base)
        rtl=$root/rtl
        ;;
    bad)
        # The busy term is dropped while src_rst_n is low, as a busy term
        # formed from reset flops would be, so a reset opens the held
        # word's load enable.
        mkdir -p "$out/src"
        cp -r "$root/rtl" "$out/src/"
        rtl=$out/src/rtl
        sed -i 's/^\( *assign src_accept *= src_send & \)~busy_q\( & ~src_quiet;\)/\1~(busy_q \& src_rst_n)\2/' \
            "$rtl/fde_cdc_word.v"
        if ! grep -q 'src_accept *= src_send & ~(busy_q & src_rst_n) & ~src_quiet;' "$rtl/fde_cdc_word.v"; then
            echo "bad copy: the edit of fde_cdc_word.v did not apply"
            exit 1
        fi
        ;;
    *)
        echo "unknown revision $revision"
        exit 1
        ;;
esac

sources="$root/tests/unit/cdc_word_reset_tb.v
$rtl/fde_cdc_word.v
$rtl/fde_reset_flag.v
$rtl/fde_sync2.v"

# CTRL (fabric to core, 3 bits) and status (core to fabric, 97 bits)
status=0
for name in ctrl status; do
    case $name in
        ctrl)   crossing=0 ;;
        status) crossing=1 ;;
    esac
    log=$out/$name.log
    build_log=$out/build_$name.log

    # a build that fails stops the run with its log
    case $simulator in
        verilator)
            verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                --top-module cdc_word_reset_tb -GCROSSING=$crossing \
                --Mdir "$out/obj_$name" -o cdc_word_reset_tb $sources \
                > "$build_log" 2>&1 || { cat "$build_log"; exit 1; }
            "$out/obj_$name/cdc_word_reset_tb" > "$log" 2>&1 || true
            ;;
        sim4)
            ${SIM4_RUN:-$root/tools/sim4.sh} cdc_word_reset_tb 1 -G CROSSING=$crossing -- $sources \
                > "$log" 2>&1 || true
            ;;
        *)
            iverilog -g2005 -Wall -s cdc_word_reset_tb -Pcdc_word_reset_tb.CROSSING=$crossing \
                -o "$out/cdc_word_reset_$name.vvp" $sources > "$build_log" 2>&1 \
                || { cat "$build_log"; exit 1; }
            vvp -n "$out/cdc_word_reset_$name.vvp" > "$log" 2>&1 || true
            ;;
    esac

    # a run passes only with its PASS line and no FAIL line
    grep '^FAIL' "$log" | head -20 || true
    grep -E '^info' "$log" || true
    grep -E '^[0-9]+ trials' "$log" || echo "no result line"
    if grep -q "^PASS cdc_word_reset_tb $name" "$log" && ! grep -q '^FAIL' "$log"; then
        echo "PASS cdc_word_reset_tb $name $revision ($simulator)"
    else
        echo "FAIL cdc_word_reset_tb $name $revision ($simulator)"
        status=1
    fi
done
exit $status
