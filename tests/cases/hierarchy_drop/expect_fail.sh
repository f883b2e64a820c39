#!/bin/sh
# Drop across the hierarchy from a top run whose worst drop is 21 mV, at each speed grade, from a 165 MHz pair whose
# top run took the 150 MHz workload, and from a pair whose top run counts no partition power
cd "$(dirname "$0")/../../.." || exit 2
case_root=${CASE_DIR:-build/cases}/hierarchy_drop
rm -rf "$case_root" && mkdir -p "$case_root" || exit 2

# Write a pair of runs: write_case NAME PARTITION_CLK TOP_CLK TOP_NOTE
# Each run holds its ir items and the clk period of its workload, the partition its power, and the top the note on
# the partition power that it counts and its drop at its partitions.
write_case() {
    dir=$case_root/$1
    mkdir -p "$dir/partition/ir" "$dir/top/ir" || exit 2
    cat > "$dir/partition/report.json" <<TEXT
{"name": "rxbf_partition", "checks": {
 "power": {"items": [{"name": "period/clk", "text": "the workload test=workload runs clk at $2 ns, and the mode func signs it off at $2 ns"}],
  "figures": {"power_mw": {"value": 32.3877}}},
 "ir": {"items": [
 {"name": "drop/VDD", "text": "0.08 % (at most 0.48), 1.0 mV at cell_a (1, 1)"},
 {"name": "drop/VSS", "text": "0.11 % (at most 0.48), 1.3 mV at cell_b (1, 1)"}]}}}
TEXT
    cat > "$dir/top/report.json" <<TEXT
{"name": "rxbf_top", "checks": {
 "power": {"items": [{"name": "period/clk", "text": "the workload test=workload runs clk at $3 ns, and the mode func signs it off at $3 ns"}],
  "notes": ["$4"]},
 "ir": {"items": [
 {"name": "drop/VDD", "text": "0.7 % (at most 1.12), 8.0 mV at cell_c (1, 1)"},
 {"name": "drop/VSS", "text": "1.8 % (at most 1.12), 21.0 mV at cell_d (1, 1)"}]}}}
TEXT
    for rail in VDD VSS; do
        voltage=$([ $rail = VDD ] && echo 1.193 || echo 0.007)
        printf 'Instance,Terminal,Layer,X location,Y location,Voltage\n' > "$dir/top/ir/$rail.voltage.csv"
        for index in 0 1 2 3; do
            printf 'u_part%d,%s,Metal1,1.0,1.0,%s\n' $index $rail $voltage >> "$dir/top/ir/$rail.voltage.csv"
        done
    done
}

# Run the check on one pair, which must fail with the given line
expect_fail() {
    name=$1 grade=$2 pattern=$3
    echo "hierarchy drop case: $name at $grade MHz"
    log=$case_root/$name.log
    python3 scripts/hierarchy_drop.py --grade $grade --partition "$case_root/$name/partition" \
        --top "$case_root/$name/top" > "$log"
    status=$?
    grep '^FAIL' "$log"
    if [ $status -eq 0 ] || ! grep -q -F -- "$pattern" "$log"; then
        echo "hierarchy drop case: $name at $grade MHz was not caught"
        exit 1
    fi
}

counted="each rxbf_partition counts with the 32.39 mW of its own run"
write_case drop_150 6.666 6.666 "$counted"
expect_fail drop_150 150 "FAIL  150 MHz VSS: top's worst 21.000 mV"
write_case drop_165 6.060 6.060 "$counted"
expect_fail drop_165 165 "FAIL  165 MHz VSS: top's worst 21.000 mV"
write_case workload_165 6.060 6.666 "$counted"
expect_fail workload_165 165 "rxbf_top: the workload runs clk at 6.666 ns, not the grade's 6.060 ns"
write_case partition_load 6.060 6.060 "the power of rxbf_partition is only what Liberty and power.macro_mw state"
expect_fail partition_load 165 "rxbf_top: its power check counts no partition run's power"
write_case other_partition 6.060 6.060 "each rxbf_partition counts with the 36.17 mW of its own run"
expect_fail other_partition 165 "rxbf_top counts each partition with 36.17 mW, but rxbf_partition gives 32.39 mW"
echo "hierarchy drop case: every bad input failed as expected"
