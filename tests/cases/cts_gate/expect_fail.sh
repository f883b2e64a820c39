#!/bin/sh
# Top clock tree stage with the table SRAMs clocked 1.5 ns early
cd "$(dirname "$0")/../../.." || exit 2
: "${LAYOUT_RUN:?set LAYOUT_RUN as tools/flow.mk does}" "${LAYOUT_DIR:?}" "${SDC:?}" "${PARTITION_DIR:?}"
out=${CASE_DIR:-build/cases/cts_gate}/rxbf_top

# Start from the placed top in a folder of its own
rm -rf "$out" && mkdir -p "$out" && cp "$LAYOUT_DIR/rxbf_top/place.odb" "$out/" || exit 2
echo "cts gate: clock tree stage from $LAYOUT_DIR/rxbf_top/place.odb with SRAM_CLOCK_OFFSET=1.5, log in $out/cts.log"

# Run the stage, which must stop at its gate
SRAM_CLOCK_OFFSET=1.5 OUT="$out" $LAYOUT_RUN flow/top/cts.tcl > "$out/cts.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)  |^clock windows:' "$out/cts.log"
if [ $status -eq 0 ]; then
    echo "cts gate: the stage passed on the bad input"
    exit 1
fi

# Check that every table SRAM failed, not only one that the stage misses anyway
failed=$(grep -c '^FAIL  .* clock lead at slow ' "$out/cts.log")
if [ "$failed" -ne 4 ]; then
    echo "cts gate: $failed of the 4 table SRAMs failed their lead at slow"
    exit 1
fi

# Check that the flow gate reads the same failure from the stage report
python3 scripts/flow_gate.py "$out" > "$out/flow_gate.log" && { echo "cts gate: the flow gate passed"; exit 1; }
grep '^FAIL  rxbf_top sram_lead/' "$out/flow_gate.log" || { echo "cts gate: the flow gate did not fail an SRAM lead"; exit 1; }
echo "cts gate: failed on the bad input as expected"
