#!/bin/sh
# Bad flow gate input
here=$(dirname "$0")
out=$(python3 "$here/../../../scripts/flow_gate.py" --pending "$here/pending" "$here/rxbf_partition") && exit 1
echo "$out"
for item in "FAIL  rxbf_partition no constraint that matches nothing" "FAIL  rxbf_partition no router DRC violation" \
            "FAIL  rxbf_partition setup slack at slow" "PASS  rxbf_partition hold slack at fast"; do
    echo "$out" | grep -q "^$item" || { echo "expected: $item"; exit 1; }
done
echo "flow gate: failed on the bad input as expected"
