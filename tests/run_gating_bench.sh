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

# Run a bench on a copy of the RTL with one line edited, and require that it fails
# bad_copy FOLDER FILE SED WHAT BENCH FILELIST LOG_NAME RUN_ARGS MISMATCH_PATTERN
bad_copy() {
    local folder=$1 file=$2 pattern=$3 what=$4 bench=$5 list=$6 log_name=$7 run_args=$8 mismatch=$9
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    sed -i "$pattern" "$folder/rtl/$file"
    local changed
    changed=$(diff "rtl/$file" "$folder/rtl/$file" | grep -c '^>')
    echo "bad case: $what in $folder/rtl/$file ($changed line changed)"
    diff "rtl/$file" "$folder/rtl/$file" | sed 's/^/    /'
    sed "s|^rtl/|$folder/rtl/|" "tests/gating/$list" > "$folder/$list"
    if [ "$changed" -ne 1 ]; then
        echo "bad case: FAIL, the edit changed $changed lines instead of one"
        failed=$((failed + 1))
        return
    fi
    if ! build_bench "$bench" "$folder/$list" "$folder/bench"; then
        echo "bad case: FAIL, the bench did not build on the copy"
        failed=$((failed + 1))
        return
    fi
    local log=$folder/$log_name
    timeout 60 "$folder/bench/$bench" $run_args +verilator+quiet > "$log" 2>&1
    if grep -q '^GATING FAIL' "$log" && grep -q "$mismatch" "$log" && ! grep -q '^GATING PASS' "$log"; then
        echo "bad case: pass, the bench refused the copy with $what, log in $log"
        grep -m 1 '^GATING FAIL' "$log" | sed 's/^/    /'
        grep -m 3 "$mismatch" "$log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "bad case: FAIL, the bench did not refuse the copy with $what, log in $log"
        failed=$((failed + 1))
    fi
}

# Hold the slope gate of every channel open, which the partition bench must refuse
bad_copy "$build/bad" rxbf_delay_accum.v 's/^\( *\.enable *\)(load),$/\1(1'"'"'b1),/' \
    "the slope gate enable replaced by 1'b1" rxbf_partition_gating_tb rxbf_partition_gating_tb.f \
    partition_codes.log +test=codes '^MISMATCH partition delay_accum.channel\[[0-9]*\]\.slope_gate'

# Wait 28 cycles instead of 20 after each code, which the top bench must refuse
bad_copy "$build/switch_wait" rxbf_sequencer.v 's/^\( *wait_count <= \)SWITCH_WAIT;$/\1SWITCH_WAIT ^ 5'"'"'d8;/' \
    "bit 3 of the switch wait inverted" rxbf_top_gating_tb rxbf_top_gating_tb.f top_1.log +seed=1 \
    '^MISMATCH load timing: '

# Take the test input off the slot 2 weight gate of every lane, which the partition bench must refuse in its test
# segments. Sign-off mutant 6 of release 1.3 does this to lane 1 alone, and no port of the top can show it.
bad_copy "$build/weight_test" rxbf_lane.v '/weight_gate (/,/test_enable/ s/(test_enable)/(test_enable \&\& s != 2)/' \
    "the test input of the slot 2 weight gates tied low" rxbf_partition_gating_tb rxbf_partition_gating_tb.f \
    partition_restart.log +test=restart '^MISMATCH partition lane\[1\]\.datapath\.slot\[2\]\.weight_gate'

echo "gating bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
