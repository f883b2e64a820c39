#!/usr/bin/env bash
# Run the clock gate testbenches

set -u
cd "$(dirname "$0")/.."

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
verilator=${VERILATOR:-verilator}
jobs=${BUILD_JOBS:-2}
build=build/gating_bench
mkdir -p "$build"
passed=0
failed=0

# Build one bench: build_bench NAME FILE_LIST OBJ_DIR
build_bench() {
    local name=$1 list=$2 obj=$3
    local log=$obj.build.log
    echo "building $name from $list, log in $log"
    if ! timeout 600 "$verilator" --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
            -f "$list" -Mdir "$obj" -o "$name" > "$log" 2>&1; then
        grep -m 20 '%Error' "$log" | sed 's/^/    /'
        return 1
    fi
}

# Run one test and give its verdict: run_test LABEL LOG COMMAND...
# A run passes only when its last line is GATING PASS, so a crash, a time-out or a missing verdict fails it. The
# simulator's own notes after the finish begin with a dash and are left out.
run_test() {
    local label=$1 log=$2
    shift 2
    local status=0
    timeout 60 "$@" +verilator+quiet > "$log" 2>&1 || status=$?
    local verdict
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [[ "$verdict" == "GATING PASS"* ]] && ! grep -q "^GATING FAIL" "$log"; then
        echo "$label: pass, log in $log"
        return 0
    fi
    echo "$label: FAIL (exit $status), log in $log"
    grep -m 1 -E '^GATING FAIL' "$log" | sed 's/^/    /'
    grep -m 5 '^MISMATCH' "$log" | sed 's/^/    /'
    return 1
}

# Judge a bench step and count it: judge STATUS
judge() {
    if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# partition bench on the three partition cases
partition_cases=(restart codes gaps)
if build_bench rxbf_partition_gating_tb tests/gating/rxbf_partition_gating_tb.f "$build/partition"; then
    for test in "${partition_cases[@]}"; do
        run_test "partition $test" "$build/partition_$test.log" \
            "$build/partition/rxbf_partition_gating_tb" "+test=$test"
        judge $?
        grep -E "^gating $test: .*(openings checked|gate edges passed)" "$build/partition_$test.log" | sed 's/^/    /'
    done
else
    failed=$((failed + ${#partition_cases[@]}))
fi

# top bench, for the table SRAMs and the four partitions in place
if build_bench rxbf_top_gating_tb tests/gating/rxbf_top_gating_tb.f "$build/top"; then
    for seed in 1 2; do
        run_test "top seed $seed" "$build/top_$seed.log" "$build/top/rxbf_top_gating_tb" "+seed=$seed"
        judge $?
        grep -E "^gating top: .*(openings checked|gate edges passed|table SRAM|load timing)" "$build/top_$seed.log" \
            | sed 's/^/    /'
    done
else
    failed=$((failed + 2))
fi

# Hold the slope gate of every channel open in a copy of the RTL, which the partition bench must refuse
bad=$build/bad
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl "$bad/rtl"
pattern='s/^\( *\.enable *\)(load),$/\1(1'"'"'b1),/'
sed -i "$pattern" "$bad/rtl/rxbf_delay_accum.v"
changed=$(diff rtl/rxbf_delay_accum.v "$bad/rtl/rxbf_delay_accum.v" | grep -c '^>')
echo "bad case: slope gate enable replaced by 1'b1 in $bad/rtl/rxbf_delay_accum.v ($changed line changed)"
diff rtl/rxbf_delay_accum.v "$bad/rtl/rxbf_delay_accum.v" | sed 's/^/    /'
sed "s|^rtl/|$bad/rtl/|" tests/gating/rxbf_partition_gating_tb.f > "$bad/rxbf_partition_gating_tb.f"
if [ "$changed" -ne 1 ]; then
    echo "bad case: FAIL, the edit changed $changed lines instead of one"
    failed=$((failed + 1))
elif ! build_bench rxbf_partition_gating_tb "$bad/rxbf_partition_gating_tb.f" "$bad/partition"; then
    echo "bad case: FAIL, the bench did not build on the copy"
    failed=$((failed + 1))
else
    log=$bad/partition_codes.log
    timeout 60 "$bad/partition/rxbf_partition_gating_tb" +test=codes +verilator+quiet > "$log" 2>&1
    if grep -q '^GATING FAIL' "$log" && grep -q '^MISMATCH partition delay_accum.channel\[[0-9]*\]\.slope_gate' "$log" \
            && ! grep -q '^GATING PASS' "$log"; then
        echo "bad case: pass, the bench refused the open slope gate, log in $log"
        grep -m 1 '^GATING FAIL' "$log" | sed 's/^/    /'
        grep -m 3 '^MISMATCH' "$log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "bad case: FAIL, the bench did not refuse the open slope gate, log in $log"
        failed=$((failed + 1))
    fi
fi

# Wait 28 cycles instead of 20 after each code in a second copy, which the top bench must refuse
switch=$build/switch_wait
rm -rf "$switch"
mkdir -p "$switch"
cp -r rtl "$switch/rtl"
pattern='s/^\( *wait_count <= \)SWITCH_WAIT;$/\1SWITCH_WAIT ^ 5'"'"'d8;/'
sed -i "$pattern" "$switch/rtl/rxbf_sequencer.v"
changed=$(diff rtl/rxbf_sequencer.v "$switch/rtl/rxbf_sequencer.v" | grep -c '^>')
echo "bad case: bit 3 of the switch wait inverted in $switch/rtl/rxbf_sequencer.v ($changed line changed)"
diff rtl/rxbf_sequencer.v "$switch/rtl/rxbf_sequencer.v" | sed 's/^/    /'
sed "s|^rtl/|$switch/rtl/|" tests/gating/rxbf_top_gating_tb.f > "$switch/rxbf_top_gating_tb.f"
if [ "$changed" -ne 1 ]; then
    echo "bad case: FAIL, the edit changed $changed lines instead of one"
    failed=$((failed + 1))
elif ! build_bench rxbf_top_gating_tb "$switch/rxbf_top_gating_tb.f" "$switch/top"; then
    echo "bad case: FAIL, the bench did not build on the copy"
    failed=$((failed + 1))
else
    log=$switch/top_1.log
    timeout 60 "$switch/top/rxbf_top_gating_tb" +seed=1 +verilator+quiet > "$log" 2>&1
    if grep -q '^GATING FAIL' "$log" && grep -q '^MISMATCH load timing: ' "$log" \
            && ! grep -q '^GATING PASS' "$log"; then
        echo "bad case: pass, the top bench refused the late coefficient loads, log in $log"
        grep -m 1 '^GATING FAIL' "$log" | sed 's/^/    /'
        grep -m 3 '^MISMATCH load timing: ' "$log" | sed 's/^/    /'
        grep -E '^gating top: load timing, ' "$log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "bad case: FAIL, the top bench did not refuse the late coefficient loads, log in $log"
        failed=$((failed + 1))
    fi
fi

echo "gating bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
