#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/formal}
formal=$root/tb/formal
mkdir -p "$out"

# Job with RTL in place of its unit's file and the other units from rtl/, printing sby's status
run_job() {
    local name=$1 sby=$2 rtl=$3 task=$4
    local unit
    unit=$(basename "$rtl")
    sed -e "s#^\.\./\.\./rtl/$unit\$#$rtl#" -e "s#^\.\./\.\./rtl/#$root/rtl/#" \
        -e "s#^\(fxe_[a-z_]*_formal\.sv\)\$#$formal/\1#" "$formal/$sby" > "$out/$name.sby"
    local status=0
    sby -f -d "$out/$name" "$out/$name.sby" $task > "$out/$name.log" 2>&1 || status=$?
    echo "$name $status"
    return 0
}

# PROOFS ON THE RTL
failed=0
for job in "seq fxe_seq.sby rtl/fxe_seq.sv" \
           "frame_in fxe_frame_in.sby rtl/fxe_frame_in.sv" \
           "column_entry fxe_column_entry.sby rtl/fxe_vinterp.sv" \
           "lane_column fxe_lane.sby rtl/fxe_lane.sv column" \
           "lane_column_reach fxe_lane.sby rtl/fxe_lane.sv column_reach"; do
    set -- $job
    result=$(run_job "$1" "$2" "$root/$3" "${4:-}")
    echo "$result"
    [ "${result##* }" = 0 ] || failed=1
done

# BAD COPIES
# Each must end in a failed assertion (sby status 2), not in an error or a time-out
for job in "lane_low_carry_dropped fxe_lane.sby column" \
           "seq_group_after_line fxe_seq.sby" \
           "frame_in_idle_beat_counted fxe_frame_in.sby" \
           "vinterp_entry_from_group_x fxe_column_entry.sby"; do
    set -- $job
    bad=$("$root/tests/cases/$1.sh" "$out/bad/$1")
    result=$(run_job "bad_$1" "$2" "$bad" "${3:-}")
    echo "$result"
    [ "${result##* }" = 2 ] || failed=1
done

exit $failed
