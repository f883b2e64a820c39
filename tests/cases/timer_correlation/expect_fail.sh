#!/bin/bash
# Timer correlation on bad sign-off reports at each speed grade, and on the other grade's sign-off run
cd "$(dirname "$0")/../../.."
correlation_dir=${CORRELATION_DIR:-build/correlation}
signoff_root=${CORRELATION_SIGNOFF:-build/signoff}
layout_def=${LAYOUT_DIR:-build/layout}/rxbf_partition/final.def
case_root=${CASE_DIR:-build/cases/timer_correlation}
rm -rf "$case_root" && mkdir -p "$case_root" || exit 2

# Find the flow's table and the sign-off's func slow report of a grade
grade_inputs() {
    grade=$1
    if [ "$grade" = 150 ]; then
        flow_dir=$correlation_dir signoff_dir=$signoff_root/rxbf_partition
    else
        flow_dir=$correlation_dir/$grade signoff_dir=$signoff_root/rxbf_partition-$grade
    fi
    flow=$flow_dir/rxbf_partition_func_flow.tsv
    report=$(ls $signoff_dir/timing/func/slow_*/sta.tsv 2>/dev/null | head -n 1)
    if [ ! -f "$flow" ] || [ -z "$report" ] || [ ! -f "$signoff_dir/report.json" ] || [ ! -f "$layout_def" ]; then
        echo "timer correlation case: needs $flow, $layout_def and the sign-off's func slow report in $signoff_dir"
        exit 1
    fi
    corner_dir=$(basename "$(dirname "$report")")
    case_dir=$case_root/$grade
    mkdir -p "$case_dir"
}

# Copy the sign-off's run record and report into a case
make_case() {
    mkdir -p "$case_dir/$1/timing/func/$corner_dir"
    cp "$signoff_dir/report.json" "$case_dir/$1/"
    cp "$report" "$case_dir/$1/timing/func/$corner_dir/sta.tsv"
}

# Compare one case, which must fail with the given line
expect_fail() {
    local name=$1 pattern=$2 signoff=${3:-$case_dir/$1}
    echo "timer correlation case: $name at $grade MHz"
    python3 scripts/timer_correlation.py --grade $grade --level rxbf_partition --mode func --corner slow \
        --flow "$flow" --signoff "$signoff" --def "$layout_def" --out "$case_dir/$name.txt" > "$case_dir/$name.log" 2>&1
    local status=$?
    cat "$case_dir/$name.log"
    if [ $status -eq 0 ] || ! grep -q "^FAIL  timer correlation $grade MHz" "$case_dir/$name.log" \
        || ! grep -q -F -- "$pattern" "$case_dir/$name.log"; then
        echo "timer correlation case: $name at $grade MHz was not caught"
        exit 1
    fi
}

for grade in ${GRADES:-150 165}; do
    grade_inputs $grade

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
done

# Compare the 165 MHz flow with the 150 MHz sign-off run
grade_inputs 165
other_run=$signoff_root/rxbf_partition
expect_fail other_grade "another grade's period, not the 165 MHz grade's 6.060 ns" "$other_run"
echo "timer correlation case: every bad input failed as expected"
