#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# det.sh   Detector unit test against the bit-exact model
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/det
mkdir -p "$out"
cd "$root"

rtl_files=(
    rtl/fde_det.v
    rtl/fde_det_refs.v
    rtl/fde_det_cmul.v
    rtl/fde_det_tree.v
    rtl/fde_det_branch.v
    rtl/fde_det_clip.v
    rtl/fde_det_limit.v
    rtl/fde_clkgate.v
    tb/models/sky130_fd_sc_hd__sdlclkp_4.v
)

# cases and constants must match the model
python3 -m tests.unit.det_cases
python3 -m model.gen_det_refs "$out/fde_det_refs.v"
diff -q "$out/fde_det_refs.v" rtl/fde_det_refs.v
git diff --exit-code --stat -- tests/cases/det_*

# simulation
status=0
for taps in 1 2; do
    for case_name in noiseless noisy; do
        for seed in 0 1; do
            build=$out/np${taps}_${case_name}_${seed}
            verilator --binary --timing -j 2 --top-module det_tb -Wno-fatal -Wno-lint -Wno-style \
                -GNP_TAPS=$taps -GCASE="\"$case_name\"" -GSEED=$seed \
                --Mdir "$build" -o det_tb tests/unit/det_tb.v "${rtl_files[@]}" > "$build.log" 2>&1
            result=$("$build/det_tb" | grep -E "^(PASS|FAIL)" || echo "FAIL det $case_name NP_TAPS=$taps: no verdict")
            echo "$result"
            case $result in
                PASS*) ;;
                *) status=1 ;;
            esac
        done
    done
done

if [ $status -eq 0 ]; then
    echo "PASS det unit"
else
    echo "FAIL det unit"
fi
exit $status
