#!/usr/bin/env bash
# Scan shift simulation of the stitched netlists

set -euo pipefail
cd "$(dirname "$0")/.."

source tools/gate_env.sh

# Take the flow's stitched layout (flow), stitch a placed copy again (place), or place a copy of the grid and
# stitch it (grid)
source=${SCAN_SOURCE:-flow}
case $source in
    flow) stage=${STAGE:-place} ;;
    place) stage=place ;;
    grid) stage=grid ;;
    *) echo "scan_shift: SCAN_SOURCE is flow, place or grid, not $source"; exit 2 ;;
esac
out=build/dft/$source/$stage

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
    steps=(partition top negative)
fi

seconds_since() {
    awk -v a="$1" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }'
}

# Run the layout tool on a copy of one level's database: pnr_run LEVEL DIR SOURCE [VARIABLE=VALUE...]
pnr_run() {
    local level=$1 dir=$2 run_source=$3
    shift 3
    env "$@" LEVEL="$level" SCAN_SOURCE="$run_source" STAGE="$stage" OUT="$dir" LAYOUT_DIR="$layout" \
        PARTITION_DIR="$layout/rxbf_partition" THREADS="$THREADS" SDC="constraints/${level}_func.sdc" \
        "$PNR" -exit tests/scan/scan_netlist.tcl > "$dir/netlist.log" 2>&1
}

# Write one level's stitched netlist and chain report, unless both are newer than every input
netlist() {
    local level=$1
    local dir=$out/$level
    mkdir -p "$dir"
    local inputs=("$layout/$level/$stage.odb" flow/common/scan_stitch.tcl flow/common/setup.tcl flow/settings.tcl
                  tests/scan/scan_netlist.tcl)
    [ "$source" = flow ] && inputs+=("$layout/$level/scan_chains.rpt")
    local fresh=1
    for input in "${inputs[@]}"; do
        if [ ! -f "$input" ]; then
            echo "netlist $level: $input is missing"
            exit 1
        fi
        [ -f "$dir/stitched.v" ] && [ -f "$dir/scan_chains.rpt" ] && [ "$dir/stitched.v" -nt "$input" ] || fresh=0
    done
    if [ $fresh -eq 1 ]; then
        echo "netlist $level: up to date in $dir"
        return
    fi
    cp "$layout/$level/$stage.odb" "$dir/$stage.odb"
    [ "$source" = flow ] && cp "$layout/$level/scan_chains.rpt" "$dir/scan_chains.rpt"
    echo "netlist $level: $source from $layout/$level/$stage.odb, log in $dir/netlist.log"
    local start
    start=$(date +%s.%N)
    if ! pnr_run "$level" "$dir" "$source"; then
        tail -n 20 "$dir/netlist.log"
        echo "netlist $level: FAIL"
        exit 1
    fi
    grep '^scan stitch: [0-9]' "$dir/netlist.log" | sed 's/^scan stitch: /    /' || true
    echo "netlist $level: $(seconds_since "$start") s"
}

# Simulate the shift of every chain: simulate NAME NETLIST... passes if the bench does
simulate() {
    local name=$1
    shift
    local dir=$out/$name
    mkdir -p "$dir"
    local defines=()
    [[ $name == rxbf_top* ]] && defines=(+define+SCAN_TOP)
    {
        echo "-nospecify"
        echo "+define+FUNCTIONAL"
        printf '%s\n' "${defines[@]}"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        printf '%s\n' "$@"
        echo "tests/scan/scan_shift_tb.sv"
    } > "$dir/shift.f"
    echo "shift $name: log in $dir/shift.log"
    local start
    start=$(date +%s.%N)
    local status=0
    "$SIM" sim -f "$dir/shift.f" --top scan_shift_tb --threads "$THREADS" "+patterns=$dir/patterns.txt" \
        > "$dir/shift.log" 2>&1 || status=$?
    grep -E '^scan_out\[' "$dir/shift.log" | sed 's/^/    /' || true
    if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$dir/shift.log"; then
        echo "shift $name: pass, $(seconds_since "$start") s"
        return 0
    fi
    grep -m 5 -iE 'error|fatal' "$dir/shift.log" | sed 's/^/    /' || true
    echo "shift $name: FAIL, $(seconds_since "$start") s"
    return 1
}

failed=0
for step in "${steps[@]}"; do
    case $step in
        partition)
            netlist rxbf_partition
            python3 tests/scan/patterns.py --partition "$out/rxbf_partition/scan_chains.rpt" \
                --out "$out/rxbf_partition/patterns.txt"
            simulate rxbf_partition "$out/rxbf_partition/stitched.v" || failed=$((failed + 1))
            ;;
        top)
            netlist rxbf_partition
            netlist rxbf_top
            python3 tests/scan/patterns.py --partition "$out/rxbf_partition/scan_chains.rpt" \
                --top "$out/rxbf_top/scan_chains.rpt" --out "$out/rxbf_top/patterns.txt"
            simulate rxbf_top "$out/rxbf_partition/stitched.v" "$out/rxbf_top/stitched.v" || failed=$((failed + 1))
            ;;
        negative)
            # Stitch a partition copy with one clock cut, which must stop with an error
            dir=$out/rxbf_partition_noclock
            mkdir -p "$dir"
            cp "$layout/rxbf_partition/$stage.odb" "$dir/$stage.odb"
            run_source=$source
            [ "$source" = flow ] && run_source=place
            if pnr_run rxbf_partition "$dir" "$run_source" CUT_CLOCK=1; then
                echo "negative: the stitch took a flop without a clock"
                failed=$((failed + 1))
            else
                grep -m 1 'scan stitch:.*does not trace' "$dir/netlist.log" | sed 's/^/    /' || true
                echo "negative: the stitch refused a flop without a clock, as it must"
            fi

            # Cut the scan input of the 500th flop in a copy of the partition, which must fail one chain
            netlist rxbf_partition
            dir=$out/rxbf_partition_cut
            mkdir -p "$dir"
            awk '/\.SCD\(/ && ++seen == 500 { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); cut = 1 } { print }
                 END { if (!cut) exit 1 }' "$out/rxbf_partition/stitched.v" > "$dir/stitched.v"
            python3 tests/scan/patterns.py --partition "$out/rxbf_partition/scan_chains.rpt" --out "$dir/patterns.txt"
            if simulate rxbf_partition_cut "$dir/stitched.v"; then
                echo "negative: the cut chain passed, so the bench cannot see a broken chain"
                failed=$((failed + 1))
            else
                echo "negative: the cut chain failed, as it must"
            fi
            ;;
        *)
            echo "scan_shift: unknown step $step (partition, top or negative)"
            exit 2
            ;;
    esac
done
echo "scan_shift: $((${#steps[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
