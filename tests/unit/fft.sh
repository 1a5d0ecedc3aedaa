#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# fft.sh   FFT unit test and synthesis size check
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/fft
mkdir -p "$out"

rtl_files=(
    "$root"/rtl/fde_fft.v
    "$root"/rtl/fde_ifft.v
    "$root"/rtl/fde_fft_sequencer.v
    "$root"/rtl/fde_fft_stage.v
    "$root"/rtl/fde_fft_stage_sram.v
    "$root"/rtl/fde_fft_butterfly.v
    "$root"/rtl/fde_fft_addsub.v
    "$root"/rtl/fde_fft_twiddle.v
    "$root"/rtl/fde_cmul.v
    "$root"/rtl/fde_clkgate.v
    "$root"/rtl/fde_sram_256x32.v
)
models=("$root"/tb/models/*.v)

# vectors from the model
python3 "$root/tests/unit/fft_vectors.py" "$out" --seed "${SEED:-1}"

# simulation
verilator --binary --timing -j 2 --top-module fft_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out/obj_dir" -o fft_sim \
    "$root/tests/unit/fft_tb.v" "${rtl_files[@]}" "${models[@]}" > "$out/verilator.log" 2>&1 \
    || { tail -20 "$out/verilator.log"; echo "FAIL fft_tb (build)"; exit 1; }
(cd "$out" && ./obj_dir/fft_sim) | tee "$out/sim.log"
grep -q "^PASS fft_tb" "$out/sim.log" || exit 1

# synthesis size check, one run per unit
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
for top in fde_fft fde_ifft; do
    TMPDIR=/tmp yosys -q -l "$out/$top.synth.log" -p "
        read_verilog -lib $root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v;
        read_slang ${rtl_files[*]} --top $top;
        hierarchy -top $top;
        synth -flatten -booth -top $top;
        dfflibmap -liberty $liberty -dont_use *lpflow*;
        abc -liberty $liberty -dont_use *lpflow* -dont_use *probe*;
        opt_clean;
        tee -q -o $out/$top.stat.txt stat -liberty $liberty" > /dev/null
done
python3 "$root/tests/unit/fft_size.py" "$out"
