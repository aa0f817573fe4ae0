#!/bin/bash
# Model-check both Murphi models and confirm that each broken variant is caught.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$here/../build/model
threads=${MODEL_THREADS:-4}
limit=300
mkdir -p "$out"
: > "$out/summary.txt"

for tool in rumur cc timeout; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# run NAME MODEL EXPECT [CONSTANT VALUE]...
# EXPECT is "pass" or the message the checker must report.
run() {
    local name=$1 model=$2 expect=$3
    shift 3
    local source=$out/$name.m log=$out/$name.log

    cp "$here/$model.m" "$source"
    while [ $# -gt 0 ]; do
        grep -q "^  $1: " "$source" || { echo "FAIL: $name: no constant $1"; exit 1; }
        sed -i "s/^  $1: [0-9]*;/  $1: $2;/" "$source"
        shift 2
    done

    # The pipeline model idles in place once the update is done, so only the
    # crossing model is checked for stuttering.
    local deadlock=stuttering
    [ "$model" = slot_pipeline ] && deadlock=off
    rumur --threads $threads --deadlock-detection $deadlock --output "$out/$name.c" "$source"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    local status=0
    timeout $limit "$out/$name" > "$log" 2>&1 || status=$?
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$log" || echo "no count")

    if [ $status -eq 124 ]; then
        echo "FAIL: $name ran past ${limit}s" | tee -a "$out/summary.txt"
        return 1
    fi
    if [ "$expect" = pass ]; then
        if [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
            echo "FAIL: $name found an error, see $log" | tee -a "$out/summary.txt"
            return 1
        fi
        echo "PASS: $name ($states)" | tee -a "$out/summary.txt"
    else
        if [ $status -eq 0 ] || ! grep -qF "$expect" "$log"; then
            echo "FAIL: $name was expected to report: $expect" | tee -a "$out/summary.txt"
            return 1
        fi
        echo "PASS: $name fails as expected ($states)" | tee -a "$out/summary.txt"
    fi
}

# PARTITION PIPELINE AT 511
run slot_pipeline slot_pipeline pass
run slot_pipeline_spacing slot_pipeline pass LOOKUPS 0 MAX_GAP 3
run slot_pipeline_odd_read_ahead slot_pipeline "single-port macro accessed twice in one cycle" READ_AHEAD 9 MOVE_TAGS 10
run slot_pipeline_short_read_ahead slot_pipeline "bound written from a buffer entry not loaded for its move" READ_AHEAD 6
run slot_pipeline_small_buffer slot_pipeline "written from a buffer entry not loaded for its move" MOVE_TAGS 7

# PARTITION PIPELINE AT 1,023
deep="LATENCY 17 LOAD_EDGE 16 READ_AHEAD 10 MOVE_TAGS 11 HALF_BANKS 1"
run slot_pipeline_1023 slot_pipeline pass $deep
run slot_pipeline_1023_spacing slot_pipeline pass $deep LOOKUPS 0 MAX_GAP 3
run slot_pipeline_1023_read_ahead_8 slot_pipeline "bound written from a buffer entry not loaded for its move" $deep READ_AHEAD 8
run slot_pipeline_1023_odd_read_ahead slot_pipeline "single-port macro accessed twice in one cycle" $deep READ_AHEAD 9 MOVE_TAGS 10
run slot_pipeline_1023_small_buffer slot_pipeline "written from a buffer entry not loaded for its move" $deep MOVE_TAGS 9

# The same read-ahead of 8 with the buffer checks off writes a stale entry,
# which the lookups and the final table check must catch on their own.
run slot_pipeline_1023_stale_lookup slot_pipeline "lookup answered from a mixed table" $deep READ_AHEAD 8 BUFFER_CHECKS 0
run slot_pipeline_1023_stale_table slot_pipeline "table after the update is the new table" $deep READ_AHEAD 8 BUFFER_CHECKS 0 LOOKUPS 0

# COMMAND CROSSING
run cmd_crossing cmd_crossing pass
run cmd_crossing_any_ratio cmd_crossing "command ended with the result of another command" CLK_PER_PCLK 0
run cmd_crossing_one_capture cmd_crossing "command ended with the result of another command" FRESH_CAPTURES 1
