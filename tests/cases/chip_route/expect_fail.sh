#!/bin/sh
# Chip route trial on a bad abstract of the top
cd "$(dirname "$0")/../../.." || exit 2
: "${LAYOUT_RUN:?set LAYOUT_RUN as tools/flow.mk does}" "${ABSTRACT:?set ABSTRACT to the top's abstract}"
case_dir=${CASE_DIR:-build/cases/chip_route}
if [ ! -f "$ABSTRACT" ]; then
    echo "chip route case: needs $ABSTRACT (make views)"
    exit 1
fi
rm -rf "$case_dir" && mkdir -p "$case_dir" || exit 2

# Run the trial on an abstract, which must end as given
trial() {
    name=$1 lef=$2 expected=$3
    echo "chip route case: $name, log in $case_dir/$name.log"
    ABSTRACT="$lef" TRIAL_DIR="$case_dir/$name" $LAYOUT_RUN scripts/chip_route_trial.tcl > "$case_dir/$name.log" 2>&1
    status=$?
    grep -E '^(Error|pin windows|pin entry|router violations|rule check violations)' "$case_dir/$name.log"
    if [ "$expected" = pass ] && [ $status -ne 0 ]; then
        echo "chip route case: the abstract as built fails, so the bad cases prove nothing"
        exit 1
    fi
    if [ "$expected" != pass ] && { [ $status -eq 0 ] || ! grep -q -F -- "$expected" "$case_dir/$name.log"; }; then
        echo "chip route case: $name was not caught"
        exit 1
    fi
}

# Check that the abstract as built routes
trial built "$ABSTRACT" pass

# Obstruct all of Metal3, and the west and east pins with it
awk '/^  SIZE / { width = $2; height = $4 } /^  OBS$/ { obs = 1 } { print }
    obs && /^    LAYER Metal3 ;$/ && !done { print "     RECT  0 0 " width " " height " ;"; done = 1 }' \
    "$ABSTRACT" > "$case_dir/covered.lef"
trial covered "$case_dir/covered.lef" "pin windows: 6 of the pins of rxbf_top on nets lie under"

echo "chip route case: the bad abstract failed as expected"
