#!/bin/bash
# Clock trial comparison on a trial whose tree moved too far
cd "$(dirname "$0")/../../.." || exit 2
case_dir=${CASE_DIR:-build/cases}/clock_trial
rm -rf "$case_dir" && mkdir -p "$case_dir" || exit 2

# Write figures where the trial's skew grew by 0.25 ns and its global route overflowed
cat > "$case_dir/base.txt" <<'TEXT'
insertion/slow                  2.640  latest clk register
hierarchy_skew/slow             0.300  top and partition registers
top_skew/slow                   0.300  the top's clk registers
TEXT
cat > "$case_dir/trial.txt" <<'TEXT'
insertion/slow                  2.760  latest clk register
hierarchy_skew/slow             0.550  top and partition registers
top_skew/slow                   0.550  the top's clk registers
TEXT
printf 'overflow_gcells                  8\n' > "$case_dir/base_global.rpt"
printf 'overflow_gcells                  86\n' > "$case_dir/trial_global.rpt"

# Run the comparison, which must fail
echo "clock trial: bad input in $case_dir"
if python3 scripts/clock_trial_compare.py --base "$case_dir/base.txt" --trial "$case_dir/trial.txt" \
        --base-global "$case_dir/base_global.rpt" --trial-global "$case_dir/trial_global.rpt" --view-insertion 0.1; then
    echo "clock trial: passed on the bad input"
    exit 1
fi

# Run it on an unreadable figure, which must fail too
printf 'top_skew/slow    none\n' >> "$case_dir/trial.txt"
if python3 scripts/clock_trial_compare.py --base "$case_dir/base.txt" --trial "$case_dir/trial.txt" \
        --base-global "$case_dir/base_global.rpt" --trial-global "$case_dir/base_global.rpt" --view-insertion 0.1; then
    echo "clock trial: passed on an unparsed line"
    exit 1
fi
echo "clock trial: failed on the bad inputs as expected"
