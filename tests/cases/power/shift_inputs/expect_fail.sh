#!/bin/sh
# Shift power run whose top layout is rewritten after the input snapshot
cd "$(dirname "$0")/../../../.." || exit 2
case_dir=${CASE_DIR:-build/cases}/power/shift_inputs
layout=$case_dir/layout
rm -rf "$case_dir" && mkdir -p "$layout/rxbf_partition" "$layout/rxbf_top" || exit 2

# Write stand-in layout files, which the inputs step copies without reading them
for file in rxbf_partition/final.odb rxbf_partition/scan_chains.rpt rxbf_partition/rxbf_partition.lef \
    rxbf_partition/rxbf_partition_typ.lib rxbf_partition/rxbf_partition_slow.lib rxbf_top/final.odb \
    rxbf_top/scan_chains.rpt; do
    echo "stand-in $file" > "$layout/$file" || exit 2
done

# Expect the run on unchanged files to pass, from a manifest that names the top's database
echo "shift_inputs: run on an unchanged layout"
if ! env LAYOUT_DIR="$layout" POWER_DIR="$case_dir/unchanged" tools/shift_power.sh inputs; then
    echo "shift_inputs: the run on an unchanged layout failed"
    exit 1
fi
source=$(realpath -s "$layout/rxbf_top/final.odb")
if ! grep -q "	rxbf_top/final.odb	$source\$" "$case_dir/unchanged/inputs/manifest.tsv"; then
    echo "shift_inputs: the manifest does not name $source"
    exit 1
fi

# Expect the refusal to name the rewritten database
echo "shift_inputs: run with the top's database rewritten after the snapshot"
output=$(env LAYOUT_DIR="$layout" POWER_DIR="$case_dir/changed" \
    SNAPSHOT_HOOK="echo rebuilt >> $layout/rxbf_top/final.odb" tools/shift_power.sh inputs 2>&1)
status=$?
echo "$output"
[ $status -ne 0 ] && echo "$output" | grep -q '^inputs: rxbf_top/final.odb changed during the run' \
    && echo "$output" | grep -q '^shift_power: REFUSED at the end of the run'
