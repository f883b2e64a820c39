#!/bin/bash
# Timer correlation on bad sign-off reports
cd "$(dirname "$0")/../../.."
flow_dir=${CORRELATION_DIR:-build/correlation}
signoff_dir=${CORRELATION_SIGNOFF:-build/signoff}/rxbf_partition
layout_def=${LAYOUT_DIR:-build/layout}/rxbf_partition/final.def
case_dir=${CASE_DIR:-build/cases/timer_correlation}
flow=$flow_dir/rxbf_partition_func_flow.tsv
report=$(ls $signoff_dir/timing/func/slow_*/sta.tsv 2>/dev/null | head -n 1)
if [ ! -f "$flow" ] || [ -z "$report" ] || [ ! -f "$signoff_dir/report.json" ] || [ ! -f "$layout_def" ]; then
    echo "timer correlation case: needs $flow, $layout_def and the sign-off's func slow report in $signoff_dir"
    exit 1
fi
corner_dir=$(basename "$(dirname "$report")")
rm -rf "$case_dir" && mkdir -p "$case_dir"

# Copy the sign-off's run record and report into a case
make_case() {
    mkdir -p "$case_dir/$1/timing/func/$corner_dir"
    cp "$signoff_dir/report.json" "$case_dir/$1/"
    cp "$report" "$case_dir/$1/timing/func/$corner_dir/sta.tsv"
}

# Compare one case, which must fail with the given line
expect_fail() {
    local name=$1 pattern=$2
    echo "timer correlation case: $name"
    python3 scripts/timer_correlation.py --level rxbf_partition --mode func --corner slow --flow "$flow" \
        --signoff "$case_dir/$name" --def "$layout_def" --out "$case_dir/$name.txt" > "$case_dir/$name.log" 2>&1
    local status=$?
    cat "$case_dir/$name.log"
    if [ $status -eq 0 ] || ! grep -q '^FAIL  timer correlation' "$case_dir/$name.log" \
        || ! grep -q -F -- "$pattern" "$case_dir/$name.log"; then
        echo "timer correlation case: $name was not caught"
        exit 1
    fi
}

# Take 0.5 ns off the worst setup slack
make_case changed
worst=$(grep -P '^slack\tmax\t' "$report" | sort -t$'\t' -k5,5g | head -n 1 | cut -f6)
awk -F'\t' -v OFS='\t' -v end="$worst" '$1 == "slack" && $2 == "max" && $6 == end { $5 -= 0.5 } { print }' \
    "$report" > "$case_dir/changed/timing/func/$corner_dir/sta.tsv"
expect_fail changed "$worst: differs by"

# Spoil one slack figure
make_case spoiled
awk -F'\t' -v OFS='\t' '$1 == "slack" && !done { $5 = "0.2x"; done = 1 } { print }' \
    "$report" > "$case_dir/spoiled/timing/func/$corner_dir/sta.tsv"
expect_fail spoiled "cannot parse"

# Cut the report short
make_case cut
head -n 2000 "$report" > "$case_dir/cut/timing/func/$corner_dir/sta.tsv"
expect_fail cut "does not end with its end record"

# Leave the report out
make_case missing
rm "$case_dir/missing/timing/func/$corner_dir/sta.tsv"
expect_fail missing "0 sign-off reports"

# Sign off another layout
make_case other
sed -i 's/"\([^"]*rxbf_partition\/final\.def\)": "[0-9a-f]*"/"\1": "0000"/' "$case_dir/other/report.json"
expect_fail other "is not the DEF that the sign-off's run read"
echo "timer correlation case: every bad input failed"
