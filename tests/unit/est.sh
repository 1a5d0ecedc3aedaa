#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# est.sh   Estimator unit test and synthesis size check
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/est
mkdir -p "$out"

rtl_files=(
    "$root"/rtl/fde_est.v
    "$root"/rtl/fde_est_sdf.v
    "$root"/rtl/fde_est_bf.v
    "$root"/rtl/fde_est_w8.v
    "$root"/rtl/fde_est_cmul.v
    "$root"/rtl/fde_est_mul.v
    "$root"/rtl/fde_est_recip.v
    "$root"/rtl/fde_est_cos.v
    "$root"/rtl/fde_est_rtab.v
    "$root"/rtl/fde_est_seed.v
    "$root"/rtl/fde_clkgate.v
    "$root"/rtl/fde_pipe.v
)
models=("$root"/tb/models/sky130_fd_sc_hd__sdlclkp_4.v)
status=0

for taps in ${NP_LIST-1 2}; do
    run=$out/np$taps
    mkdir -p "$run"

    # vectors from the model
    python3 "$root/tests/unit/est_vectors.py" "$run" --np-taps "$taps" > "$run/vectors.log"

    # simulation
    verilator --binary --timing -j 2 --top-module est_tb -GNP_TAPS="$taps" \
        -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$run/obj_dir" -o est_sim \
        "$root/tests/unit/est_tb.v" "${rtl_files[@]}" "${models[@]}" > "$run/verilator.log" 2>&1 \
        || { tail -20 "$run/verilator.log"; echo "FAIL est_tb NP_TAPS=$taps (build)"; status=1; continue; }
    (cd "$run" && ./obj_dir/est_sim) | tee "$run/sim.log"
    grep -q "^PASS est_tb" "$run/sim.log" || status=1
done

# synthesis size check
if [ "${SYNTH:-1}" = 1 ]; then
    liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    for taps in 1 2; do
        TMPDIR=/tmp yosys -q -l "$out/fde_est_np$taps.synth.log" -p "
            read_verilog -lib ${models[*]};
            read_slang ${rtl_files[*]} --top fde_est -G NP_TAPS=$taps;
            hierarchy -top fde_est;
            synth -flatten -top fde_est;
            dfflibmap -liberty $liberty;
            abc -liberty $liberty;
            opt_clean;
            tee -o $out/fde_est_np$taps.stat.txt stat -liberty $liberty" > /dev/null \
            || { echo "FAIL fde_est synthesis NP_TAPS=$taps"; status=1; continue; }
        cells=$(awk '$NF == "cells" {print $1; exit}' "$out/fde_est_np$taps.stat.txt")
        echo "fde_est NP_TAPS=$taps cells ${cells:-unknown}"
        [ -n "$cells" ] || status=1
    done
fi
exit $status
