#!/bin/sh
# ---------------------------------------------------------------------------
# glue_synth.sh   Cell counts of the block former, multiplier and FIFO
# ---------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/unit/glue/synth
LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACROS="$ROOT/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $ROOT/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $ROOT/tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
mkdir -p "$OUT"
test -f "$LIB"

for unit in blockf wapply fifo; do
    case $unit in
        blockf) FILES="fde_blockf.v fde_sram_512x32.v" ;;
        wapply) FILES="fde_wapply.v fde_wapply_mult.v fde_csa.v fde_sram_512x32.v fde_clkgate.v" ;;
        fifo)   FILES="fde_fifo.v fde_fifo_round.v fde_sram_256x32.v" ;;
    esac
    SOURCES=""
    for f in $FILES; do
        SOURCES="$SOURCES $ROOT/rtl/$f"
    done
    TMPDIR=/tmp yosys -q -l "$OUT/$unit.log" -p "read_verilog -lib $MACROS; read_verilog -sv $SOURCES; hierarchy -top fde_$unit; synth -flatten -top fde_$unit; chformal -remove; dfflibmap -liberty $LIB; abc -liberty $LIB; opt_clean; tee -o $OUT/$unit.stat stat -liberty $LIB"
    CELLS=$(awk '/cells$/ {print $1; exit}' "$OUT/$unit.stat")
    test -n "$CELLS"
    echo "fde_$unit $CELLS cells"
done
