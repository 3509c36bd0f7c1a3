#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/vinterp_entry}
mkdir -p "$out"

# Build and run the sweep on one copy of fxe_vinterp, printing the run's last line
sweep() {
    local name=$1 rtl=$2
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD -j 4 --top-module fxe_vinterp_entry_tb \
        --Mdir "$out/$name" -o sweep "$rtl" "$root/tb/fxe_vinterp_entry_tb.sv" > "$out/$name.build.log" 2>&1 || {
        tail -5 "$out/$name.build.log"; echo "vinterp_entry: $name does not build"; return 1; }
    local status=0
    "$out/$name/sweep" > "$out/$name.log" 2>&1 || status=$?
    echo "$name $status $(grep -E '^(PASS|.*FAIL)' "$out/$name.log" | tail -1)"
    return 0
}

# SWEEP ON THE RTL
result=$(sweep rtl "$root/rtl/fxe_vinterp.sv")
echo "$result"
case $result in
    "rtl 0 PASS"*) ;;
    *) echo "vinterp_entry: the sweep failed on the RTL"; exit 1 ;;
esac

# SWEEP ON THE BAD COPY
# It must miss exactly the clamped column of the groups at x 124 to 127, in all nine sweeps
bad=$("$root/tests/cases/vinterp_entry_clamp_dropped.sh" "$out/bad")
result=$(sweep bad_clamp_dropped "$bad")
echo "$result"
misses=$(grep -c '^MISS x 12[4-7] y [0-9]* column 2:' "$out/bad_clamp_dropped.log" || true)
others=$(grep '^MISS' "$out/bad_clamp_dropped.log" | grep -vc '^MISS x 12[4-7] y [0-9]* column 2:' || true)
status=$(echo "$result" | cut -d ' ' -f 2)
if [ "$status" = 0 ] || [ "$misses" != 36 ] || [ "$others" != 0 ]; then
    echo "vinterp_entry: the bad copy gave $misses clamp misses and $others others, not 36 and 0"
    exit 1
fi
echo "vinterp_entry: the sweep rejected the copy without the clamp, as it must"
