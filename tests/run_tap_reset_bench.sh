#!/usr/bin/env bash
# Run the TAP access against core reset testbench

set -u
cd "$(dirname "$0")/.."
. tests/one_edit.sh

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
verilator=${VERILATOR:-verilator}
jobs=${BUILD_JOBS:-4}
bench=rxbf_tap_reset_tb
build=build/tap_reset_bench
list=$build/$bench.f
mkdir -p "$build"

# List the top's RTL as its design description gives it, the models and the bench
{
    echo "+define+FUNCTIONAL"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/rxbf_top.json
    echo "tb/models/sg13g2_slgcp_1.v"
    for model in core_behavioral_bm_bist 256x32_c2_bm_bist 256x64_c2_bm_bist; do
        echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$model.v"
    done
    echo "tests/tap_reset/$bench.sv"
} > "$list"
passed=0
failed=0

# Build the bench: build_bench FILE_LIST OBJ_DIR
build_bench() {
    local file_list=$1 obj=$2
    local log=$obj.build.log
    echo "building $bench from $file_list, log in $log"
    if ! timeout 900 "$verilator" --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
            -f "$file_list" -Mdir "$obj" -o "$bench" > "$log" 2>&1; then
        grep -m 20 '%Error' "$log" | sed 's/^/    /'
        return 1
    fi
}

# Run the bench at one clk period: run_bench BINARY PERIOD LOG
# The simulator's own notes after the finish begin with a dash and are left out of the verdict.
run_bench() {
    local binary=$1 period=$2 log=$3
    local status=0 start=$SECONDS
    timeout 300 "$binary" "+period_ns=$period" +verilator+quiet > "$log" 2>&1 || status=$?
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    echo "    exit $status after $((SECONDS - start)) s, last line: ${verdict:-none}"
    grep -E '^tapreset: [0-9]+ of [0-9]+ positions covered' "$log" | sed 's/^/    /'
    [ "$status" -eq 0 ] && [[ "$verdict" == "TAPRESET PASS"* ]] && ! grep -q '^TAPRESET FAIL' "$log"
}

# Run both grades on the RTL
if build_bench "$list" "$build/obj"; then
    for period in 6.666 6.060; do
        log=$build/run_$period.log
        echo "running at $period ns, log in $log"
        if run_bench "$build/obj/$bench" "$period" "$log"; then
            echo "grade $period ns: pass"
            passed=$((passed + 1))
        else
            echo "grade $period ns: FAIL"
            grep -m 5 '^FAIL' "$log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
    done
else
    echo "build: FAIL"
    failed=$((failed + 2))
fi

# Put the core reset back on the TAP acknowledge in a copy of the RTL, which the bench must refuse
bad=$build/bad_reset
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl "$bad/rtl"
sed -i '/^    always @(posedge clk) begin$/{
N
s/^    always @(posedge clk) begin\n        if (tap_done || tap_refused)$/    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n)\n            tap_acknowledge <= 1'"'"'b0;\n        else if (tap_done || tap_refused)/
}' "$bad/rtl/rxbf_regs.v"

# Accept the copy only when the edit made exactly this change
expected=$(cat <<'EOF'
<     always @(posedge clk) begin
<         if (tap_done || tap_refused)
---
>     always @(posedge clk or negedge rst_n) begin
>         if (!rst_n)
>             tap_acknowledge <= 1'b0;
>         else if (tap_done || tap_refused)
EOF
)
echo "bad case: the TAP acknowledge reset by the register file's core reset in $bad/rtl/rxbf_regs.v"
if ! one_edit rtl/rxbf_regs.v "$bad/rtl/rxbf_regs.v" "$expected"; then
    echo "bad case: FAIL, the edit did not make the expected change"
    failed=$((failed + 1))
else
    sed "s|^rtl/|$bad/rtl/|" "$list" > "$bad/$bench.f"
    if ! build_bench "$bad/$bench.f" "$bad/obj"; then
        echo "bad case: FAIL, the bench did not build on the copy"
        failed=$((failed + 1))
    else
        log=$bad/run_6.666.log
        echo "running the bad case at 6.666 ns, log in $log"
        run_bench "$bad/obj/$bench" 6.666 "$log"
        if [[ "$verdict" == "TAPRESET FAIL"* ]] && grep -q '^FAIL at .*while the TAP takes it' "$log" \
                && ! grep -q '^TAPRESET PASS' "$log"; then
            echo "bad case: pass, the bench refused the copy"
            grep -m 3 '^FAIL at .*while the TAP takes it' "$log" | sed 's/^/    /'
            passed=$((passed + 1))
        else
            echo "bad case: FAIL, the bench did not refuse the copy with a changed result"
            failed=$((failed + 1))
        fi
    fi
fi

echo "tap reset bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
