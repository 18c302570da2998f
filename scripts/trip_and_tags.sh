#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# trip_and_tags.sh -- launch interval over read trip and READ_TAGS
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:-build/trip_and_tags}
period_ns=1.000
trips=(64 72 80 88)
tag_counts=(36 40 42 45 48)
threads=4

# Builds of the bench, one per READ_TAGS
# The bench sets no parameter, so each build takes a copy of the top with
# another default. This is kept out of sign-off's runs.
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for tags in "${tag_counts[@]}"; do
    build_dir=$out_dir/tags_$tags
    mkdir -p "$build_dir/rtl"
    sed "s/parameter READ_TAGS = [0-9]*/parameter READ_TAGS = $tags/" rtl/skipjack_kle.v > "$build_dir/rtl/skipjack_kle.v"
    grep -q "parameter READ_TAGS = $tags\$" "$build_dir/rtl/skipjack_kle.v" \
        || { echo "trip_and_tags: READ_TAGS not set to $tags"; exit 1; }
    files=()
    for file in $rtl_files; do
        [ "$file" = rtl/skipjack_kle.v ] && file=$build_dir/rtl/skipjack_kle.v
        files+=("$file")
    done
    echo "trip_and_tags: building READ_TAGS $tags"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $threads \
        --top-module skipjack_kle_tb -Mdir "$build_dir/obj" \
        model/skj_reference_model.sv tb/skipjack_kle_tb.sv "${files[@]}" tb/macros/*.v \
        > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }
done

# Workload runs
failed=0
declare -A interval
for tags in "${tag_counts[@]}"; do
    for trip in "${trips[@]}"; do
        log=$out_dir/tags_$tags/trip_$trip.log
        "$out_dir/tags_$tags/obj/Vskipjack_kle_tb" +test=workload +seed=1 +period_ns=$period_ns +trip=$trip \
            > "$log" 2>&1 || true
        value=$(awk '$1 == "FIGURE" && $2 == "launch_interval_cycles" {print $3}' "$log")
        verdict=$(grep -v '^- ' "$log" | tail -1)
        grep -q "READ_TAGS $tags, clk_fab $period_ns ns" "$log" || verdict="wrong READ_TAGS or period"
        grep -q "read trip $trip to $trip clk_fab cycles" "$log" || verdict="trip not $trip"
        if [ "$verdict" != "BENCH PASS" ] || [ -z "$value" ]; then
            echo "trip_and_tags: READ_TAGS $tags, trip $trip: $verdict, log $log"
            failed=$((failed + 1))
            value=FAIL
        fi
        interval[$tags,$trip]=$value
    done
done

# Tables
print_table() {
    local title=$1 kind=$2
    local rule="=========  " heading="Trip       "
    for tags in "${tag_counts[@]}"; do
        rule+="========  "
        heading+=$(printf "%-10s" "$tags tags")
    done
    echo
    echo "$title"
    echo
    echo "$rule"
    echo "$heading"
    echo "$rule"
    for trip in "${trips[@]}"; do
        local line
        line=$(printf "%-11s" "$trip")
        for tags in "${tag_counts[@]}"; do
            if [ "$kind" = measured ]; then
                line+=$(printf "%-10s" "${interval[$tags,$trip]}")
            else
                line+=$(printf "%-10s" "$(awk -v t="$trip" -v n="$tags" \
                    'BEGIN { r = 2 * (t + 3) / n; if (r < 4) r = 4; printf "%.3f", r }')")
            fi
        done
        echo "$line"
    done
    echo "$rule"
}
{
    print_table "Measured launch interval, clk_fab cycles" measured
    print_table "Design rate max(4, 2(T + 3) / READ_TAGS), clk_fab cycles" design
} | sed 's/ *$//'

[ $failed -eq 0 ] || { echo "trip_and_tags: $failed run(s) failed"; exit 1; }
