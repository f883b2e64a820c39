#!/usr/bin/env bash
# Run the top-level testbench

set -u
cd "$(dirname "$0")/.."

# take the tests named, else all of them
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload lines switches framing reset_phase registers tap resets reset_sweep arm_first trigger saturation beam_sat
           abort_reset)
fi
period=${PERIOD_NS:-6.666}
threads=${THREADS:-4}

# A bad input of a case builds the bench from its own file list into its own folder
files=${BENCH_FILES:-tb/rxbf_tb.f}
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# build once
echo "building the testbench from $files, log in $build/build.log"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module rxbf_tb -f "$files" -Mdir "$build/obj" -o rxbf_tb > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
fi

# run each test and judge it by its verdict line
passed=0
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
    log="$build/$test.log"
    start=$(date +%s.%N)
    timeout 300 "$build/obj/rxbf_tb" "+test=$test" "+period_ns=$period" > "$log" 2>&1
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
    # The simulator prints its own report after the bench's verdict, so look for the verdict line.
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [[ "$verdict" == "BENCH PASS"* ]] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf '%-12s pass  %6.2f s\n' "$test" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-12s FAIL  %6.2f s  %s\n' "$test" "$seconds" "${verdict:-no verdict}"
        grep -m 3 MISMATCH "$log" | sed 's/^/    /'
    fi
    grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'total %.2f s\n' "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
