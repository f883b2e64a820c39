#!/bin/sh
# Bad floorplan checks: a hand-written partition floorplan, and the final top with one spare cluster or one spare
# clock gate taken out
here="$(dirname "$0")"
root="$here/../../.."
cases="$root/build/cases"
mkdir -p "$cases"

# Check the bad partition floorplan
def="$cases/bad_partition.def"
sh "$here/bad_partition.sh" > "$def" || exit 2
if python3 "$root/scripts/check_floorplan.py" --partition "$def"; then
    echo "check_floorplan passed the bad partition floorplan"
    exit 1
fi

# Check the top without one spare cluster
reach=$(sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' "$root/flow/settings.tcl")
lef="$root/build/layout/rxbf_partition/rxbf_partition.lef"
python3 "$here/drop_cluster.py" "$root/build/layout/rxbf_top/final.def" "$cases/top_spare_dropped.def" "$reach" "$lef" || exit 2
output=$(python3 "$root/scripts/check_floorplan.py" --spares "$cases/top_spare_dropped.def" --lef "$lef")
status=$?
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^FAIL  rxbf_top cells within"; then
    echo "check_floorplan passed the top with a spare cluster taken out"
    exit 1
fi

# Check the top with one cluster's clock gate taken out
python3 "$here/drop_cluster.py" --clock-gate "$root/build/layout/rxbf_top/final.def" "$cases/top_gate_dropped.def" \
    "$reach" "$lef" || exit 2
output=$(python3 "$root/scripts/check_floorplan.py" --spares "$cases/top_gate_dropped.def" --lef "$lef")
status=$?
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^FAIL  rxbf_top spare clusters complete.*no clock gate"; then
    echo "check_floorplan passed the top with a spare clock gate taken out"
    exit 1
fi
echo "check_floorplan failed all three bad layouts, as it must"
