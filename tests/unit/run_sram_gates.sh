#!/bin/sh
# ---------------------------------------------------------------------------
# run_sram_gates.sh   SRAM port-gate checks on the wrappers and mutants
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_sram_gates.sh [base|mutants] [iverilog|verilator|sim4]
# SRAM_GATES_RTL names another folder of wrapper sources.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-base}
simulator=${2:-iverilog}
rtl=${SRAM_GATES_RTL:-$root/rtl}
out=${SRAM_GATES_OUT:-$root/build/unit/sram_gates}/$mode
rm -rf "$out"
mkdir -p "$out"

case $mode in
    base|mutants) ;;
    *)
        echo "unknown mode $mode"
        exit 1
        ;;
esac

models="$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v
$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------
# simulate DIR WORDS SOURCE_DIR: runs the testbench on the wrappers in
# SOURCE_DIR and sets checks, others, misses and result. checks counts the
# failed assertions of the port-gate branch of the wrapper under test,
# others every other failed assertion or error.
simulate() {
    dir=$1
    words=$2
    src=$3
    wrapper=$src/fde_sram_${words}x32.v
    log=$dir/run.log
    mkdir -p "$dir"
    sources="$root/tests/unit/sram_gates_tb.v $src/fde_sram_256x32.v $src/fde_sram_512x32.v $rtl/fde_clkgate.v $models"

    # a build that fails stops the run with its log
    case $simulator in
        verilator)
            verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                --top-module sram_gates_tb -GWORDS=$words --Mdir "$dir/obj" -o sram_gates_tb $sources \
                > "$dir/build.log" 2>&1 || { cat "$dir/build.log"; exit 1; }
            "$dir/obj/sram_gates_tb" +verilator+error+limit+1000000 > "$log" 2>&1 || true
            ;;
        sim4)
            ${SIM4_RUN:-$root/tools/sim4.sh} sram_gates_tb 1 -G WORDS=$words -- $sources > "$log" 2>&1 || true
            ;;
        *)
            iverilog -g2012 -Wall -s sram_gates_tb -Psram_gates_tb.WORDS=$words \
                -o "$dir/sram_gates_tb.vvp" $sources > "$dir/build.log" 2>&1 \
                || { cat "$dir/build.log"; exit 1; }
            vvp -n "$dir/sram_gates_tb.vvp" > "$log" 2>&1 || true
            ;;
    esac

    # assertion lines of the port-gate branch
    gate_lines=$(awk '/: *port_gates/ { inside = 1 } /: *unit_clock/ { inside = 0 }
                      inside && /assert *\(/ { print NR }' "$wrapper")
    if [ -z "$gate_lines" ]; then
        echo "no assertion found in the port-gate branch of $wrapper"
        exit 1
    fi

    # failed assertions and errors by place, in one pass over the log
    set -- $(awk -v lines=" $(echo $gate_lines) " -v file="$(basename "$wrapper")" '
        /ERROR|%Error/ {
            if (match($0, /[^ :]+:[0-9]+:/)) {
                place = substr($0, RSTART, RLENGTH - 1)
                line = place
                sub(/.*:/, "", line)
                sub(/:[0-9]+$/, "", place)
                count = split(place, parts, "/")
                if (parts[count] == file && index(lines, " " line " ")) {
                    checks++
                    next
                }
            }
            others++
        }
        END { print checks + 0, others + 0 }' "$log")
    checks=$1
    others=$2

    misses=$(sed -n 's/^info .* \([0-9]*\) data misses$/\1/p' "$log")
    if grep -q "^PASS sram_gates_tb $words" "$log" && ! grep -q '^FAIL' "$log"; then
        result=pass
    elif [ -n "$misses" ]; then
        result=fail
    else
        result="no result"
        misses=-
    fi
}

# ---------------------------------------------------------------------------
# Unmutated wrappers
# ---------------------------------------------------------------------------
status=0
for words in 256 512; do
    simulate "$out/base_$words" $words "$rtl"
    echo "fde_sram_${words}x32: $checks port-gate check failures, $others other errors, data $result ($simulator)"
    if [ "$result" = pass ] && [ $checks -eq 0 ] && [ $others -eq 0 ]; then
        echo "PASS sram_gates_tb $words"
    else
        grep -E '^FAIL|ERROR|%Error' "$out/base_$words/run.log" | head -10 || true
        echo "FAIL sram_gates_tb $words"
        status=1
    fi
done
[ "$mode" = base ] && exit $status

# ---------------------------------------------------------------------------
# Mutants of the gate enables
# ---------------------------------------------------------------------------
# Each mutant changes the enable of one gate instance: stuck at 0, stuck at
# 1, or taken one cycle early or late. Every one must fail the port-gate
# checks.
mutants="stage_write 1'b0 stuck-0
stage_write 1'b1 stuck-1
stage_write wr_en_q late
stage_read 1'b0 stuck-0
stage_read 1'b1 stuck-1
stage_read rd_en_q late
write 1'b0 stuck-0
write 1'b1 stuck-1
write wr_en early
read 1'b0 stuck-0
read 1'b1 stuck-1
read rd_en early
read rd_pend_q late
data 1'b0 stuck-0
data 1'b1 stuck-1
data rd_en_q early"

printf "%-16s %-12s %-8s %-10s %7s %7s %7s  %s\n" wrapper gate mutant enable checks others data verdict
for words in 256 512; do
    name=fde_sram_${words}x32
    echo "$mutants" | {
        number=0
        while read gate enable label; do
            number=$((number + 1))
            dir=$out/${name}_$number
            mkdir -p "$dir/src"
            cp "$rtl/fde_sram_256x32.v" "$rtl/fde_sram_512x32.v" "$dir/src/"
            awk -v gate="u_gate_$gate" -v enable="$enable" '
                index($0, ") " gate " (") { found = 1 }
                found && /\.en *\(/ { sub(/\(.*\)/, "(" enable ")"); found = 0 }
                { print }' "$rtl/$name.v" > "$dir/src/$name.v"
            if [ "$(diff "$rtl/$name.v" "$dir/src/$name.v" | grep -c '^>')" -ne 1 ]; then
                echo "mutant $number of $name: the edit of u_gate_$gate did not apply"
                exit 1
            fi
            simulate "$dir" $words "$dir/src"
            if [ $checks -gt 0 ]; then
                verdict=caught
            else
                verdict=ESCAPED
            fi
            printf "%-16s %-12s %-8s %-10s %7s %7s %7s  %s\n" $name $gate $label "$enable" $checks $others "$misses" $verdict
            echo $verdict >> "$out/verdicts"
        done
    } || exit 1
done

caught=$(grep -c '^caught$' "$out/verdicts" || true)
escaped=$(grep -c -v '^caught$' "$out/verdicts" || true)
echo "$caught mutants caught, $escaped escaped"
if [ $status -eq 0 ] && [ $escaped -eq 0 ] && [ $caught -eq 32 ]; then
    echo "PASS sram_gates mutants ($simulator)"
else
    echo "FAIL sram_gates mutants ($simulator)"
    exit 1
fi
