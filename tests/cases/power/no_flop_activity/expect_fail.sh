#!/bin/sh
# Shift power tables against a sign-off run whose activity lacks one flop output
cd "$(dirname "$0")/../../../.." || exit 2
case_dir=${CASE_DIR:-build/cases}/power/no_flop_activity
run=$case_dir/run/rxbf_partition
signoff=$case_dir/signoff/rxbf_partition
rm -rf "$case_dir" && mkdir -p "$run/window0/rxbf_partition" "$signoff/power" "$signoff/activity" || exit 2

# Write a shift run of one window, eight flops
cat > "$run/patterns.txt" <<'TEXT'
chain 0 8 8
vector alternate 01010101
TEXT
cat > "$run/window0/rxbf_partition/figures.txt" <<'TEXT'
level rxbf_partition
period_ns 40.0
flop_outputs 8
flop_transitions_per_cycle 0.43750
TEXT
cat > "$run/window0/rxbf_partition/power.json" <<'TEXT'
{"Sequential": {"total": 3.0e-03}, "Combinational": {"total": 1.0e-03}, "Clock": {"total": 2.0e-03},
 "Macro": {"total": 0.0}, "Pad": {"total": 0.0}, "Total": {"total": 6.0e-03}}
TEXT

# Write a sign-off run with two flops, only the first of them annotated
cat > "$signoff/report.json" <<'TEXT'
{"figures": {"power_mw": 38.9}}
TEXT
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$signoff/power/instances.tsv"
printf 'lane.hold[0]$_DFF_P_\tsg13g2_sdfrbpq_1\t1e-6\t1e-6\t0\t2e-6\n' >> "$signoff/power/instances.tsv"
printf 'lane.hold[1]$_DFF_P_\tsg13g2_sdfrbpq_1\t1e-6\t1e-6\t0\t2e-6\n' >> "$signoff/power/instances.tsv"
cat > "$signoff/activity/activity.tcl" <<'TEXT'
set "::so::activity(lane.hold\[0\]\$_DFF_P_.Q)" {1.5e+07 0.5}
TEXT

# Expect the summary to name the missing output
output=$(python3 scripts/power_summary.py "$run" --signoff "$case_dir/signoff" --rst "$case_dir/tables.rst" 2>&1)
status=$?
echo "$output" | tail -n 1
[ $status -ne 0 ] && echo "$output" | grep -q 'no activity for 1 of 2 flop outputs'
