#!/usr/bin/env bash
# Scan shift power of the layouts

set -euo pipefail
cd "$(dirname "$0")/.."

source tools/gate_env.sh
partition_stage=${PARTITION_STAGE:-final}
top_stage=${TOP_STAGE:-final}
out=${POWER_DIR:-build/power/shift}
signoff=${SIGNOFF_DIR:-build/signoff}
layouts=${LAYOUTS:-the layouts in $layout}
period_ns=40
first_edge_ns=20
keep_vcd=${KEEP_VCD:-0}

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
    steps=(partition top tables)
fi

seconds_since() {
    awk -v a="$1" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }'
}

# List the layout inputs of every step, which are read only from their copies in $inputs
inputs=$out/inputs
manifest=$inputs/manifest.tsv
timing_corner=$(awk '$1 == "set" && $2 == "timing_corner" { print $3 }' flow/settings.tcl)
if [ -z "$timing_corner" ]; then
    echo "inputs: no timing_corner in flow/settings.tcl"
    exit 1
fi
layout_files=("rxbf_partition/$partition_stage.odb" rxbf_partition/scan_chains.rpt rxbf_partition/rxbf_partition.lef
    rxbf_partition/rxbf_partition_typ.lib "rxbf_top/$top_stage.odb" rxbf_top/scan_chains.rpt)
if [ "$timing_corner" != typ ]; then
    layout_files+=("rxbf_partition/rxbf_partition_$timing_corner.lib")
fi
constraint_files=(rxbf_grade.tcl rxbf_partition_func.sdc rxbf_partition_shift.sdc rxbf_partition_common.sdc
    rxbf_top_func.sdc rxbf_top_shift.sdc rxbf_top_common.sdc)

# Copy one input and enter its checksum: copy_input SOURCE FILE
copy_input() {
    local source=$1 file=$2
    if [ ! -f "$source" ]; then
        echo "inputs: $source is missing"
        exit 1
    fi
    cp "$source" "$inputs/$file"
    printf '%s\t%s\t%s\n' "$(sha256sum < "$inputs/$file" | cut -d ' ' -f 1)" "$file" "$(realpath -s "$source")" \
        >> "$manifest"
}

# Copy the inputs and write their manifest
snapshot() {
    local file
    rm -rf "$inputs"
    mkdir -p "$inputs/rxbf_partition" "$inputs/rxbf_top" "$inputs/constraints"
    printf 'sha256\tfile\tsource\n' > "$manifest"
    for file in "${layout_files[@]}"; do
        copy_input "$layout/$file" "$file"
    done
    for file in "${constraint_files[@]}"; do
        copy_input "constraints/$file" "constraints/$file"
    done
    echo "inputs: $(( $(wc -l < "$manifest") - 1 )) files of $layout and constraints/ copied, manifest $manifest"
    awk -F '\t' '$2 ~ /\.odb$/ { print "inputs: " $2 " " substr($1, 1, 8) }' "$manifest"
}

# Refuse the run if a source no longer matches its copy: check_inputs WHEN
# The results are then kept, but they describe layouts that are no longer on disk.
check_inputs() {
    local when=$1 sum file source now changed=0 count=0
    while IFS=$'\t' read -r sum file source; do
        [ "$sum" = sha256 ] && continue
        count=$((count + 1))
        if [ ! -f "$source" ]; then
            echo "inputs: $file changed during the run, $source is gone"
            changed=$((changed + 1))
            continue
        fi
        now=$(sha256sum < "$source" | cut -d ' ' -f 1)
        if [ "$now" != "$sum" ]; then
            echo "inputs: $file changed during the run, $source is now ${now:0:8}, the copy ${sum:0:8}"
            changed=$((changed + 1))
        fi
    done < "$manifest"
    if [ $changed -gt 0 ]; then
        echo "shift_power: REFUSED $when, because $changed of $count source files no longer match the copies" \
            "that the results were computed from ($manifest)"
        exit 1
    fi
    echo "inputs: $count source files unchanged $when"
}

# Write one level's stitched netlist from its layout: netlist LEVEL STAGE
netlist() {
    local level=$1 stage=$2
    local dir=$out/$level
    mkdir -p "$dir"

    # Reuse the netlist only if it was written from files with the same checksums
    local source
    source=$(awk -F '\t' -v odb="$level/$stage.odb" -v chains="$level/scan_chains.rpt" \
        '$2 == odb || $2 == chains { print $1, $2 }' "$manifest")
    if [ -f "$dir/stitched.v" ] && [ "$(cat "$dir/source" 2>/dev/null)" = "$source" ]; then
        echo "netlist $level: up to date in $dir"
        return
    fi
    rm -f "$dir/source"
    cp "$inputs/$level/$stage.odb" "$dir/$stage.odb"
    cp "$inputs/$level/scan_chains.rpt" "$dir/scan_chains.rpt"
    echo "netlist $level: from $inputs/$level/$stage.odb, log in $dir/netlist.log"
    if ! env LEVEL="$level" SCAN_SOURCE=flow STAGE="$stage" OUT="$dir" LAYOUT_DIR="$inputs" \
        PARTITION_DIR="$inputs/rxbf_partition" THREADS="$THREADS" SDC="$inputs/constraints/${level}_func.sdc" \
        "$PNR" -exit tests/scan/scan_netlist.tcl > "$dir/netlist.log" 2>&1; then
        tail -n 20 "$dir/netlist.log"
        echo "netlist $level: FAIL"
        exit 1
    fi
    rm -f "$dir/$stage.odb"
    echo "$source" > "$dir/source"
}

# List the netlists, the kit's models, the shift bench and the dump: file_list FILE DEFINES NETLISTS...
file_list() {
    local file=$1 defines=$2
    shift 2
    {
        echo "-nospecify"
        echo "+define+FUNCTIONAL"
        for define in $defines; do
            echo "+define+$define"
        done
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        printf '%s\n' "$@"
        echo "tests/scan/scan_shift_tb.sv"
        echo "scripts/power_dump.sv"
    } > "$file"
}

# Shift the patterns and dump one window: dump_window DIR FILE_LIST PATTERNS FROM_NS TO_NS
dump_window() {
    local dir=$1 list=$2 patterns=$3 from_ns=$4 to_ns=$5
    if ! "$SIM" sim -f "$list" --top scan_shift_tb --top power_dump --threads "$THREADS" "+patterns=$patterns" \
        "+vcd=$dir/shift.vcd" "+vcd_from_ns=$from_ns" "+vcd_to_ns=$to_ns" > "$dir/shift.log" 2>&1; then
        grep -m 5 -iE 'error|fatal' "$dir/shift.log" | sed 's/^/    /' || true
        echo "shift: simulation failed, log in $dir/shift.log"
        return 1
    fi
    grep -q "^power dump: .* to " "$dir/shift.log" || { echo "shift: no window dumped in $dir"; return 1; }
}

# Report power of one layout from the window's activity: power_run DIR LEVEL STAGE SCOPE
power_run() {
    local dir=$1 level=$2 stage=$3 scope=$4
    mkdir -p "$dir"
    if ! env LEVEL="$level" STAGE="$stage" LAYOUT_DIR="$inputs" PARTITION_DIR="$inputs/rxbf_partition" \
        VCD="$(dirname "$dir")/shift.vcd" SCOPE="$scope" SDC="$inputs/constraints/${level}_shift.sdc" OUT="$dir" \
        THREADS="$THREADS" "$PNR" -exit scripts/shift_power.tcl > "$dir/power.log" 2>&1; then
        grep -m 5 -E 'Error|ERROR' "$dir/power.log" | sed 's/^/    /' || true
        echo "power $level: FAIL, log in $dir/power.log"
        return 1
    fi
}

# Shift one level and report each window: shift_level LEVEL
shift_level() {
    local level=$1
    local dir=$out/$level
    local list=$dir/shift.f
    local patterns=$dir/patterns.txt
    netlist rxbf_partition "$partition_stage"
    if [ "$level" = rxbf_top ]; then
        netlist rxbf_top "$top_stage"
        python3 tests/scan/patterns.py --partition "$out/rxbf_partition/scan_chains.rpt" \
            --top "$dir/scan_chains.rpt" --out "$patterns"
        file_list "$list" "SCAN_TOP DUMP_SCOPE=scan_shift_tb.dut DUMP_PARTITIONS" \
            "$out/rxbf_partition/stitched.v" "$dir/stitched.v"
    else
        python3 tests/scan/patterns.py --partition "$dir/scan_chains.rpt" --out "$patterns"
        file_list "$list" "DUMP_SCOPE=scan_shift_tb.dut" "$dir/stitched.v"
    fi
    python3 scripts/wtm.py "$patterns" > "$dir/wtm.txt"

    # One window for each vector of the longest chain, and one for the flush behind them
    local length vectors
    length=$(awk '$1 == "chain" && $3 > max { max = $3 } END { print max }' "$patterns")
    vectors=$(awk '$1 == "chain" { if (count > most) most = count; count = 0 } $1 == "vector" { count++ }
                   END { if (count > most) most = count; print most }' "$patterns")
    local window
    rm -rf "$dir"/window[0-9]* "$dir/summary.txt" "$dir/manifest.tsv"
    for ((window = 0; window <= vectors; window++)); do
        local window_dir=$dir/window$window
        mkdir -p "$window_dir"
        local from_ns=$(( first_edge_ns - period_ns / 4 + window * length * period_ns ))
        local to_ns=$(( from_ns + length * period_ns ))
        local start
        start=$(date +%s.%N)
        dump_window "$window_dir" "$list" "$patterns" "$from_ns" "$to_ns" || return 1
        echo "shift $level: window $window, cycles $((window * length)) to $(((window + 1) * length)), dumped in $(seconds_since "$start") s"
        if [ "$level" = rxbf_top ]; then
            power_run "$window_dir/rxbf_top" rxbf_top "$top_stage" scan_shift_tb/dut || return 1
            local part
            for part in 0 1 2 3; do
                power_run "$window_dir/u_part$part" rxbf_partition "$partition_stage" "scan_shift_tb/dut/u_part$part" \
                    || return 1
            done
        else
            power_run "$window_dir/rxbf_partition" rxbf_partition "$partition_stage" scan_shift_tb/dut || return 1
        fi
        [ "$keep_vcd" = 1 ] || rm -f "$window_dir/shift.vcd"
        echo "shift $level: window $window reported in $(seconds_since "$start") s"
    done
    if ! python3 scripts/power_summary.py "$dir" --manifest "$manifest" > "$dir/summary.txt"; then
        rm -f "$dir/summary.txt"
        return 1
    fi
    cp "$manifest" "$dir/manifest.tsv"
    cat "$dir/summary.txt"
}

# Run the testbench's workload on the top's netlist around the partitions' RTL, and report the top's own power
workload_top() {
    local dir
    dir=$(dirname "$out")/workload/rxbf_top
    mkdir -p "$dir"
    netlist rxbf_top "$top_stage"
    {
        echo "-nospecify"
        echo "+define+FUNCTIONAL"
        echo "+define+DUMP_SCOPE=rxbf_tb.dut"
        echo "+incdir+tb"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        python3 -c 'import json; print("\n".join(json.load(open("designs/rxbf_partition.json"))["files"]))'
        echo "tb/models/sg13g2_slgcp_1.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        echo "$out/rxbf_top/stitched.v"
        echo "tb/rxbf_tb.sv"
        echo "scripts/power_dump.sv"
    } > "$dir/workload.f"
    local start
    start=$(date +%s.%N)
    # The window reaches past the bench's end, so the dump covers the whole run and closes at its $finish.
    if ! "$SIM" sim -f "$dir/workload.f" --top rxbf_tb --top power_dump --threads "$THREADS" +test=workload \
        +period_ns=6.666 "+vcd=$dir/workload.vcd" +vcd_from_ns=0 +vcd_to_ns=10000000 > "$dir/workload.log" 2>&1 \
        || ! grep -q '^BENCH PASS' "$dir/workload.log"; then
        tail -n 5 "$dir/workload.log"
        echo "workload rxbf_top: FAIL, log in $dir/workload.log"
        return 1
    fi
    echo "workload rxbf_top: $(grep -m 1 '^workload:' "$dir/workload.log"), $(seconds_since "$start") s"
    mkdir -p "$dir/power"
    if ! env LEVEL=rxbf_top STAGE="$top_stage" LAYOUT_DIR="$inputs" PARTITION_DIR="$inputs/rxbf_partition" \
        VCD="$dir/workload.vcd" SCOPE=rxbf_tb/dut SDC="$inputs/constraints/rxbf_top_func.sdc" OUT="$dir/power" \
        THREADS="$THREADS" "$PNR" -exit scripts/shift_power.tcl > "$dir/power.log" 2>&1; then
        grep -m 5 -E 'Error|ERROR' "$dir/power.log" | sed 's/^/    /' || true
        echo "workload rxbf_top: power FAIL, log in $dir/power.log"
        return 1
    fi
    [ "$keep_vcd" = 1 ] || rm -f "$dir/workload.vcd"
    cp "$manifest" "$dir/manifest.tsv"
    python3 - "$dir/power" <<'SUMMARY'
import json, sys
folder = sys.argv[1]
total = json.load(open(f"{folder}/power.json"))["Total"]["total"]
blocks = sum(float(line.split("\t")[4]) for line in open(f"{folder}/instances.tsv") if "\trxbf_partition\t" in line)
print(f"workload rxbf_top: {total * 1e3:.3f} mW in the report, {(total - blocks) * 1e3:.3f} mW without the partitions")
SUMMARY
}

# Write both levels' tables against the sign-off's workload
tables() {
    local level
    for level in rxbf_partition rxbf_top; do
        if [ ! -f "$out/$level/summary.txt" ]; then
            echo "tables: $out/$level has no finished run"
            return 1
        fi
        if [ ! -f "$out/$level/manifest.tsv" ]; then
            echo "tables: $out/$level has no manifest of its inputs, so run its step again"
            return 1
        fi
        if ! cmp -s <(cut -f 1,2 "$out/$level/manifest.tsv") <(cut -f 1,2 "$manifest"); then
            echo "tables: $out/$level was run on other inputs than those of $manifest, so run its step again"
            return 1
        fi
    done
    rm -f "$out/tables.rst"
    python3 scripts/power_summary.py "$out/rxbf_partition" "$out/rxbf_top" --signoff "$signoff" \
        --rst "$out/tables.rst" --layouts "$layouts" --manifest "$manifest" | tee "$out/tables.txt"
}

# Check the step names
for step in "${steps[@]}"; do
    case $step in
        inputs | partition | top | workload | tables) ;;
        *)
            echo "shift_power: unknown step $step (inputs, partition, top, workload or tables)"
            exit 2
            ;;
    esac
done

# Copy the layout inputs
snapshot

# Run the hook of the input check's test case, which changes a source file after the snapshot
if [ -n "${SNAPSHOT_HOOK:-}" ]; then
    echo "inputs: running SNAPSHOT_HOOK"
    sh -c "$SNAPSHOT_HOOK"
fi

failed=0
for step in "${steps[@]}"; do
    case $step in
        inputs) ;;
        partition) shift_level rxbf_partition || failed=$((failed + 1)) ;;
        top) shift_level rxbf_top || failed=$((failed + 1)) ;;
        workload) workload_top || failed=$((failed + 1)) ;;
        tables)
            check_inputs "before the tables"
            tables || failed=$((failed + 1))
            ;;
    esac
done

# Compare the sources with the manifest
check_inputs "at the end of the run"
echo "shift_power: $((${#steps[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
