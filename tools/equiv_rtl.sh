#!/bin/sh
# ---------------------------------------------------------------------------
# equiv_rtl.sh   eqcheck of the RTL against an earlier revision's RTL
# ---------------------------------------------------------------------------
# usage: tools/equiv_rtl.sh REVISION OUT_DIR SCAN_EN LIBERTY... -- RTL...
# The synthesis inputs come from SYNTH_* as in the Makefile. Exit status is
# eqcheck's: only 0 (equivalent) passes.

set -eu
revision=$1
out=$2
scan_en=$3
shift 3

libs=""
while [ "$1" != "--" ]; do
    libs="$libs $1"
    shift
done
shift

root=$(git rev-parse --show-toplevel)
commit=$(git rev-parse --verify "$revision^{commit}")
mkdir -p "$out"
out=$(readlink -f "$out")
old=$out/old

# earlier revision, synthesized again when the stamp differs
stamp="$commit $(sha256sum "$root/tools/synth.tcl" | cut -c1-64) ${NP_TAPS:-1}"
if [ ! -f "$old/fde.v" ] || [ "$(cat "$old/stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -rf "$old"
    mkdir -p "$old/rtl"
    git -C "$root" archive "$commit" rtl | tar -x -C "$old"
    started=$(date +%s)
    SYNTH_RTL="$(ls "$old"/rtl/*.v | sort | tr '\n' ' ')" SYNTH_OUT="$old" \
        gatesyn "$root/tools/synth.tcl" > "$old/synth.log" 2>&1 || { tail -20 "$old/synth.log"; exit 5; }
    echo "equiv-rtl: synthesized the RTL of ${commit%${commit#???????}} in $(( $(date +%s) - started )) s"
    echo "$stamp" > "$old/stamp"
fi

# earlier netlist against the RTL as reference
started=$(date +%s)
EQUIV_CONSTANTS="{scan_en: $scan_en, test_mode: 0}" \
    "$root/tools/equiv.sh" "$old/fde.v" "$out/scan_en_$scan_en" $libs -- "$@" && status=0 || status=$?
echo "equiv-rtl: ${commit%${commit#???????}} netlist against the RTL with scan_en at $scan_en: exit $status in $(( $(date +%s) - started )) s"
exit $status
