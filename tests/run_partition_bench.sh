#!/usr/bin/env bash
# Run the partition testbench

set -u
cd "$(dirname "$0")/.."

# take the tests named, else all of them
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(restart codes gaps)
fi
period=${PERIOD_NS:-6.666}
threads=${THREADS:-4}
build=build/partition_bench
mkdir -p "$build"

# build once
echo "building the partition testbench, log in $build/build.log"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module rxbf_partition_tb -f tb/rxbf_partition_tb.f -Mdir "$build/obj" -o rxbf_partition_tb \
        > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "0 passed, $((${#tests[@]} + 1)) failed"
    exit 1
fi

# run each test and judge it by its verdict line
passed=0
failed=0
for test in "${tests[@]}"; do
    log="$build/$test.log"
    timeout 60 "$build/obj/rxbf_partition_tb" "+test=$test" "+period_ns=$period" > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [[ "$verdict" == "BENCH PASS"* ]] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf '%-12s pass  %s\n' "$test" "$(grep -E "^$test: " "$log")"
    else
        failed=$((failed + 1))
        printf '%-12s FAIL  %s\n' "$test" "${verdict:-no verdict}"
        grep -m 3 MISMATCH "$log" | sed 's/^/    /'
    fi
done

# Bring a frame of the restart case one cycle closer to the frame before it, which the frame check must refuse
bad=$build/cases/partition_close
mkdir -p "$bad"
python3 - tests/cases/partition_restart "$bad" <<'SCRIPT'
import os
import sys

source, target = sys.argv[1:3]


def records(name):
    with open(os.path.join(source, name)) as f:
        return [line.strip() for line in f if line.strip() and not line.startswith("//")]


cycles = records("cycles.hex")
frames = records("frames.hex")
valid = [int(word[0], 16) & 4 for word in cycles]
idle = next(t for t in range(4, len(cycles)) if all(valid[t - 4:t]) and not valid[t] and valid[t + 1])
del cycles[idle]
header = int(frames[0], 16)
count = (header >> 24) & 0xFFFFFFFF
frames[0] = "%024x" % (header - (count << 24) + ((count - 1) << 24))
for name, words in (("cycles.hex", cycles), ("frames.hex", frames)):
    with open(os.path.join(target, name), "w") as f:
        f.write("\n".join(words) + "\n")
SCRIPT
log="$build/close.log"
timeout 60 "$build/obj/rxbf_partition_tb" "+test=close" "+cases=$bad/" "+period_ns=$period" > "$log" 2>&1
if grep -q 'less than a frame' "$log" && grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass  frames 4 cycles apart refused: %s\n' "close" "$(grep -m 1 'less than a frame' "$log")"
else
    failed=$((failed + 1))
    printf '%-12s FAIL  frames 4 cycles apart were not refused, log in %s\n' "close" "$log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
