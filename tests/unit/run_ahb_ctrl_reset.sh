#!/bin/sh
# ---------------------------------------------------------------------------
# run_ahb_ctrl_reset.sh   Build and run the CTRL core-reset unit test
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_ahb_ctrl_reset.sh [base|eco1|eco2|bad|ungated] [iverilog|verilator|sim4]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${1:-base}
simulator=${2:-iverilog}
out=${AHB_CTRL_RESET_OUT:-$root/build/unit/ahb_ctrl_reset}/$revision
rm -rf "$out"
mkdir -p "$out"

# RTL of the revision
case $revision in
    base)
        rtl=$root/rtl
        bits=3
        ;;
    eco1)
        mkdir -p "$out/src"
        cp -r "$root/rtl" "$out/src/"
        patch -p1 -s -d "$out/src" < "$root/eco/eco1_rtl.patch"
        rtl=$out/src/rtl
        bits=4
        ;;
    eco2|ungated)
        mkdir -p "$out/src"
        cp -r "$root/rtl" "$out/src/"
        for patch in "$root/eco/eco1_rtl.patch" "$root/eco/eco2_rtl.patch"; do
            patch -p1 -s -d "$out/src" < "$patch"
        done
        rtl=$out/src/rtl
        bits=4
        if [ "$revision" = ungated ]; then
            # CTRL_PENDING takes the core's rise without the written flag, so
            # it shows a repeat after a fabric reset with nothing written.
            sed -i 's/(core_rise & ctrl_written_q), ~core_ready/core_rise, ~core_ready/' "$rtl/fde_regs.v"
            if ! grep -q 'ctrl_sent_q | core_rise, ~core_ready' "$rtl/fde_regs.v"; then
                echo "ungated copy: the edit of fde_regs.v did not apply"
                exit 1
            fi
        fi
        ;;
    bad)
        # The fabric holds its acknowledge flops while the core's reset flag
        # is down, so it misses the acknowledge that a core reset drops.
        mkdir -p "$out/src"
        cp -r "$root/rtl" "$out/src/"
        rtl=$out/src/rtl
        bits=3
        sed -i -e 's/^\( *\)\(ack_delay_q <= ack_sync;\)/\1if (!src_quiet) \2/' \
               -e 's/^\( *\)\(busy_q *<= (req_q ^ src_accept) ^ ack_delay_q;\)/\1if (!src_quiet) \2/' "$rtl/fde_cdc_word.v"
        if [ "$(grep -c 'if (!src_quiet) \(ack_delay_q\|busy_q\)' "$rtl/fde_cdc_word.v")" -ne 2 ]; then
            echo "bad copy: the edit of fde_cdc_word.v did not apply"
            exit 1
        fi
        ;;
    *)
        echo "unknown revision $revision"
        exit 1
        ;;
esac

sources="$root/tests/unit/ahb_ctrl_reset_tb.v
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
            --top-module ahb_ctrl_reset_tb --Mdir "$out/obj" -o ahb_ctrl_reset_tb $sources \
            > "$build_log" 2>&1 || { cat "$build_log"; exit 1; }
        "$out/obj/ahb_ctrl_reset_tb" +ctrl_bits=$bits > "$log" 2>&1 || true
        ;;
    sim4)
        ${SIM4_RUN:-$root/tools/sim4.sh} ahb_ctrl_reset_tb 1 +ctrl_bits=$bits -- $sources > "$log" 2>&1 || true
        ;;
    *)
        iverilog -g2005 -Wall -s ahb_ctrl_reset_tb -o "$out/ahb_ctrl_reset_tb.vvp" $sources \
            > "$build_log" 2>&1 || { cat "$build_log"; exit 1; }
        vvp -n "$out/ahb_ctrl_reset_tb.vvp" +ctrl_bits=$bits > "$log" 2>&1 || true
        ;;
esac

# a run passes only with its PASS line and no FAIL line
grep '^FAIL' "$log" | head -20 || true
grep -E '^info (first|repeat|misses|  |CTRL_PENDING)' "$log" || true
grep -E '^[0-9]+ trials' "$log" || echo "no result line"
if grep -q '^PASS ahb_ctrl_reset_tb' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "PASS ahb_ctrl_reset_tb $revision ($simulator)"
else
    echo "FAIL ahb_ctrl_reset_tb $revision ($simulator)"
    exit 1
fi
