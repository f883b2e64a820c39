#!/usr/bin/env bash
# Four-state reset check of the top RTL

set -euo pipefail
cd "$(dirname "$0")/.."

SIM=${SIM:-poppy}
THREADS=${THREADS:-4}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/dft/xcheck
mkdir -p "$out"

# List the design, the kit's cell and SRAM models and the bench: file_list NAME DESIGN_FILES...
file_list() {
    local name=$1
    shift
    {
        echo "-nospecify"
        echo "+define+FUNCTIONAL"
        printf '%s\n' "$@"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        echo "tests/xcheck/xcheck_tb.sv"
    } > "$out/$name.f"
}

# Run one case: NAME FILES EXPECT(pass or fail) SEED PLUSARGS...
passed=0
failed=0
run() {
    local name=$1 files=$2 expect=$3 seed=$4
    shift 4
    local log=$out/$name.log
    local start
    start=$(date +%s.%N)
    local status=0
    timeout 600 "$SIM" sim -f "$out/$files.f" --top xcheck_tb --threads "$THREADS" --seed "$seed" "$@" \
        > "$log" 2>&1 || status=$?
    local seconds
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    local result=fail
    if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log"; then
        result=pass
    fi
    grep -E '^xcheck:' "$log" | sed 's/^/    /' || true
    grep -m 3 '^XCHECK FAIL' "$log" | sed 's/^/    /' || true
    if [ "$result" = "$expect" ]; then
        passed=$((passed + 1))
        echo "xcheck $name: $result as expected, $seconds s, log in $log"
    else
        failed=$((failed + 1))
        echo "xcheck $name: $result where $expect was expected, $seconds s, log in $log"
    fi
}

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
    steps=(rtl)
fi
for step in "${steps[@]}"; do
    case $step in
        rtl)
            # Inputs X before reset, then random, then the negative run
            # Without its resets the design must stay X, so the bench has to report that run as failed.
            mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                designs/rxbf_top.json)
            file_list rtl "${rtl[@]}"
            run x_start rtl pass 1
            run random_start rtl pass 2 +random_start
            run no_reset rtl fail 3 +skip_reset
            ;;
        gates)
            # The stitched netlists in functional mode, as tools/scan_shift.sh wrote them
            gates=build/dft/${SCAN_SOURCE:-flow}/${STAGE:-place}
            netlists=("$gates/rxbf_partition/stitched.v" "$gates/rxbf_top/stitched.v")
            for netlist in "${netlists[@]}"; do
                if [ ! -f "$netlist" ]; then
                    echo "xcheck gates: $netlist is missing, so the case cannot run"
                    failed=$((failed + 1))
                    continue 2
                fi
            done
            file_list gates "${netlists[@]}"
            run gates_x_start gates pass 1
            ;;
        *)
            echo "xcheck: unknown step $step (rtl or gates)"
            exit 2
            ;;
    esac
done

echo "xcheck: $passed as expected, $failed not"
[ $failed -eq 0 ]
