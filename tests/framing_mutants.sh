#!/usr/bin/env bash
set -euo pipefail

# The patched source tree (rtl/, tb/ and design.json) and a work folder
root=$(cd "$1" && pwd)
out=$2
jobs=${FRAMING_MUTANTS_JOBS:-4}
mkdir -p "$out"
cd "$root"

# MUTANTS
# Name, RTL file, and a sed command that must change exactly one line of it
mutants=(
    "frame_last_flipped|rtl/fxe_frame_in.sv|s/(last_seen != stored_line_end)/(last_seen == stored_line_end)/"
    "frame_strip_term_dropped|rtl/fxe_frame_in.sv|s/ | (first_seen != first_pending))/)/"
    "frame_strip_not_rearmed|rtl/fxe_frame_in.sv|/if (!rst_n || strip_start)$/{N;s/if (!rst_n || strip_start)\(\n *first_pending <= 1'b1;\)/if (!rst_n)\1/}"
    "frame_beat_qualifier_dropped|rtl/fxe_frame_in.sv|s/framing_mismatch <= taken & /framing_mismatch <= /"
    "vector_last_term_dropped|rtl/fxe_vec_in.sv|s/((last_seen != beat_row_last) | (first_seen != first_pending))/(first_seen != first_pending)/"
    "vector_strip_flipped|rtl/fxe_vec_in.sv|s/(first_seen != first_pending))/(first_seen == first_pending))/"
    "vector_strip_not_rearmed|rtl/fxe_vec_in.sv|/if (!rst_n || strip_start)$/{N;s/if (!rst_n || strip_start)\(\n *first_pending <= 1'b1;\)/if (!rst_n)\1/}"
    "start_check_dropped|rtl/fxe_seq.sv|s/status_framing_error <= frame_first_wrong | vector_first_wrong;/status_framing_error <= 1'b0;/"
    "start_vector_check_dropped|rtl/fxe_seq.sv|s/status_framing_error <= frame_first_wrong | vector_first_wrong;/status_framing_error <= frame_first_wrong;/"
    "frame_first_last_dropped|rtl/fxe_frame_in.sv|s/assign first_wrong = last_seen | ~first_seen;/assign first_wrong = ~first_seen;/"
    "vector_first_strip_dropped|rtl/fxe_vec_in.sv|s/assign first_wrong = last_seen | ~first_seen;/assign first_wrong = last_seen;/"
    "cleared_at_frame_end|rtl/fxe_seq.sv|s/else if (frame_start)$/else if (frame_end)/"
    "core_reset_dropped|rtl/fxe_seq.sv|/if (!rst_n)$/{N;s/\(\n *\)status_framing_error <= 1'b0;/\1status_framing_error <= status_framing_error;/}"
    "crossing_load_dropped|rtl/fxe_cdc.sv|s/held_framing_error <= status_framing_error;/held_framing_error <= held_framing_error;/"
    "register_load_dropped|rtl/fxe_regs.sv|s/^\( *\)framing_error <= status_framing_error;/\1framing_error <= framing_error;/"
    "config_reset_dropped|rtl/fxe_regs.sv|s/^\( *\)framing_error <= 1'b0;/\1framing_error <= framing_error;/"
    "status_bit_moved|rtl/fxe_regs.sv|s/5'd0, framing_error, config_error, busy/4'd0, framing_error, 1'b0, config_error, busy/"
    "revision_zero|rtl/fxe_regs.sv|s/REVISION = 4'd1;/REVISION = 4'd0;/"
)

# CLOCK GATE
# The kit models its clock gate with a primitive, so the sweep gates the clock with a latch of its own
cat > "$out/clock_gate.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic CLK,
    input  logic ENA,
    input  logic SE
);
    logic open_state;
    always_latch
        if (!CLK)
            open_state = ENA | SE;
    assign GCLK = CLK & open_state;
endmodule
EOF

mapfile -t design_files < <(python3 -c 'import json; print(*json.load(open("design.json"))["files"], sep="\n")')
mapfile -t bench_files < <(python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"], sep="\n")')
mapfile -t runs < <(python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")')

# Builds the bench with one RTL file replaced, or none
build() {
    local name=$1 replaced=${2:-} replacement=${3:-}
    local files=()
    for file in "${design_files[@]}"; do
        if [ -n "$replaced" ] && [ "$file" = "$replaced" ]; then
            files+=("$replacement")
        else
            files+=("$root/$file")
        fi
    done
    rm -rf "$out/$name"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" --top-module fxe_tb --Mdir "$out/$name" -o bench \
        "$out/clock_gate.sv" "$root"/tb/models/*.v "${files[@]}" "${bench_files[@]/#/$root/}" \
        > "$out/$name.build.log" 2>&1
}

# Runs every bench run and prints the ones that fail; a run fails unless its last line is BENCH PASS
failing_runs() {
    local name=$1 index=0 pids=() failed=() label
    for run in "${runs[@]}"; do
        # shellcheck disable=SC2086
        timeout 120 "$out/$name/bench" $run +period_ns=0.889 > "$out/$name.run$index.log" 2>&1 &
        pids+=($!)
        index=$((index + 1))
        if [ $((index % jobs)) = 0 ]; then
            wait "${pids[@]}" || true
            pids=()
        fi
    done
    wait "${pids[@]}" 2>/dev/null || true
    for index in "${!runs[@]}"; do
        if [ "$(grep -v '^- \|^$' "$out/$name.run$index.log" | tail -1)" != "BENCH PASS" ]; then
            label=${runs[$index]//+/}
            label=${label// /,}
            failed+=("${label#test=}")
        fi
    done
    echo "${failed[*]:-}"
}

# THE PATCHED RTL
build rtl || { tail -5 "$out/rtl.build.log"; echo "framing_mutants: the RTL does not build"; exit 1; }
failed=$(failing_runs rtl)
if [ -n "$failed" ]; then
    echo "framing_mutants: runs fail on the RTL itself: $failed"
    exit 1
fi
echo "rtl: every run passes"

# ONE MUTANT AT A TIME
survivors=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name file change <<< "$entry"
    sed "$change" "$root/$file" > "$out/$name.sv"
    if [ "$(diff "$root/$file" "$out/$name.sv" | grep -c '^<' || true)" != 1 ]; then
        echo "framing_mutants: $name does not change exactly one line of $file"
        exit 1
    fi
    build "$name" "$file" "$out/$name.sv" || { tail -5 "$out/$name.build.log"; echo "framing_mutants: $name does not build"; exit 1; }
    failed=$(failing_runs "$name")
    if [ -z "$failed" ]; then
        echo "$name: SURVIVED"
        survivors=$((survivors + 1))
    else
        echo "$name: caught by $failed"
    fi
done

if [ "$survivors" != 0 ]; then
    echo "framing_mutants: $survivors of ${#mutants[@]} mutants survived"
    exit 1
fi
echo "framing_mutants: all ${#mutants[@]} mutants caught"
