#!/usr/bin/env bash
set -euo pipefail

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

# Entry 18 is no longer clamped to 17, so column 2 of a group at x 124 to 127 selects nothing and reads 0
bad=$out/fxe_vinterp.sv
sed "s/column_entry = 18'd1 << ((entry > 5'd17) ? 5'd17 : entry);/column_entry = 18'd1 << entry;/" \
    "$root/rtl/fxe_vinterp.sv" > "$bad"

if [ "$(diff "$root/rtl/fxe_vinterp.sv" "$bad" | grep -c '^<')" != 1 ]; then
    echo "vinterp_entry_clamp_dropped: expected exactly one changed line in $bad"
    exit 1
fi
echo "$bad"
