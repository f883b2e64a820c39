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

# Check that every table SRAM hung beyond the window failed, and at least one
# Where no tree net lies early enough within reach, an SRAM stays nearer its usual lead.
early=$(awk '/^clock pins: .*\/A_CLK on .* ns ahead/ { if ($(NF-5) > 0.55) count++ } END { print count + 0 }' "$out/cts.log")
failed=$(grep -c '^FAIL  .* clock lead at slow ' "$out/cts.log")
if [ "$early" -eq 0 ] || [ "$failed" -ne "$early" ]; then
    echo "cts gate: $failed table SRAMs failed their lead at slow, $early were hung beyond the window"
    exit 1
fi

# Check that the flow gate reads the same failure from the stage report
python3 scripts/flow_gate.py "$out" > "$out/flow_gate.log" && { echo "cts gate: the flow gate passed"; exit 1; }
grep '^FAIL  rxbf_top sram_lead/' "$out/flow_gate.log" || { echo "cts gate: the flow gate did not fail an SRAM lead"; exit 1; }
echo "cts gate: failed on the bad input as expected"
