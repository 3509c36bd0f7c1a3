#!/usr/bin/env bash
set -euo pipefail

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

# The column entry register is fed from group_x, so it lags one group behind
bad=$out/fxe_vinterp.sv
sed "s/entry_select\[c\] <= column_entry(group_x_next, c);/entry_select[c] <= column_entry(group_x, c);/" \
    "$root/rtl/fxe_vinterp.sv" > "$bad"

if [ "$(diff "$root/rtl/fxe_vinterp.sv" "$bad" | grep -c '^<')" != 1 ]; then
    echo "vinterp_entry_from_group_x: expected exactly one changed line in $bad"
    exit 1
fi
echo "$bad"
