#!/bin/sh
# Drop across the hierarchy from a top run whose worst drop is 21 mV
cd "$(dirname "$0")/../../.." || exit 2
case_dir=${CASE_DIR:-build/cases}/hierarchy_drop
rm -rf "$case_dir" && mkdir -p "$case_dir/partition/ir" "$case_dir/top/ir" || exit 2

# Write both runs' ir items and the top's drop at its partitions
cat > "$case_dir/partition/report.json" <<'TEXT'
{"name": "rxbf_partition", "checks": {"ir": {"items": [
 {"name": "drop/VDD", "text": "0.08 % (at most 0.48), 1.0 mV at cell_a (1, 1)"},
 {"name": "drop/VSS", "text": "0.11 % (at most 0.48), 1.3 mV at cell_b (1, 1)"}]}}}
TEXT
cat > "$case_dir/top/report.json" <<'TEXT'
{"name": "rxbf_top", "checks": {"ir": {"items": [
 {"name": "drop/VDD", "text": "0.7 % (at most 1.12), 8.0 mV at cell_c (1, 1)"},
 {"name": "drop/VSS", "text": "1.8 % (at most 1.12), 21.0 mV at cell_d (1, 1)"}]}}}
TEXT
for rail in VDD VSS; do
    voltage=$([ $rail = VDD ] && echo 1.193 || echo 0.007)
    printf 'Instance,Terminal,Layer,X location,Y location,Voltage\n' > "$case_dir/top/ir/$rail.voltage.csv"
    for index in 0 1 2 3; do
        printf 'u_part%d,%s,Metal1,1.0,1.0,%s\n' $index $rail $voltage >> "$case_dir/top/ir/$rail.voltage.csv"
    done
done

# Run the check, which must fail on VSS
echo "hierarchy drop: bad input in $case_dir"
if python3 scripts/hierarchy_drop.py --partition "$case_dir/partition" --top "$case_dir/top"; then
    echo "hierarchy drop: passed on the bad input"
    exit 1
fi
echo "hierarchy drop: failed on the bad input as expected"
