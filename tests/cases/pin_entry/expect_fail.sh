#!/bin/sh
# Top route stage on a partition abstract with the clk pin under an obstruction
cd "$(dirname "$0")/../../.." || exit 2
: "${LAYOUT_RUN:?set LAYOUT_RUN as tools/flow.mk does}" "${LAYOUT_DIR:?}" "${PARTITION_DIR:?}"
case_dir=${CASE_DIR:-build/cases/pin_entry}
for file in "$PARTITION_DIR/rxbf_partition.lef" "$PARTITION_DIR/rxbf_partition_slow.lib" \
    "$PARTITION_DIR/rxbf_partition_fast.lib" "$PARTITION_DIR/clock_sinks.tcl" "$LAYOUT_DIR/plan.tcl"; do
    if [ ! -f "$file" ]; then
        echo "pin entry case: needs $file (make views-partition)"
        exit 1
    fi
done
rm -rf "$case_dir" && mkdir -p "$case_dir" || exit 2

# Lay the top out to the route stage on a partition's views, which must end as given
run_top() {
    name=$1 views=$2 out="$case_dir/$1/rxbf_top"
    mkdir -p "$out" || exit 2
    echo "pin entry case: $name, top in $out"
    for stage in floorplan scan grid place cts route; do
        if ! PARTITION_DIR="$views" OUT="$out" $LAYOUT_RUN "flow/top/$stage.tcl" > "$out/$stage.log" 2>&1; then
            echo "pin entry case: $name stopped in the $stage stage"
            grep -E '^(Error|\[ERROR)' "$out/$stage.log" | head -n 3
            return 1
        fi
    done
    grep -E '^(pin windows|block obstructions|pin entry):' "$out/route.log"
}

# Check that the views as built pass
if ! run_top built "$PARTITION_DIR"; then
    echo "pin entry case: the views as built fail, so the bad case proves nothing"
    exit 1
fi

# Cover the clk pin and its window with a rectangle of its own layer, 0.5 um past the pin within the outline
bad="$case_dir/covered"
mkdir -p "$bad" || exit 2
for file in rxbf_partition_slow.lib rxbf_partition_typ.lib rxbf_partition_fast.lib clock_sinks.tcl; do
    ln -sf "$(realpath "$PARTITION_DIR/$file")" "$bad/" || exit 2
done
python3 - "$PARTITION_DIR/rxbf_partition.lef" "$bad/rxbf_partition.lef" <<'PYTHON' || exit 2
import re, sys
text = open(sys.argv[1]).read()
width, height = (float(value) for value in re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M).groups())
pin = re.search(r"^  PIN clk\n.*?LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M | re.S)
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
rect = "%.3f %.3f %.3f %.3f" % (max(x0 - 0.5, 0.0), max(y0 - 0.5, 0.0), min(x1 + 0.5, width), min(y1 + 0.5, height))
obstructions = text.index("\n  OBS\n")
layer = text.index(f"\n    LAYER {pin.group(1)} ;\n", obstructions) + len(f"\n    LAYER {pin.group(1)} ;\n")
open(sys.argv[2], "w").write(text[:layer] + f"     RECT  {rect} ;\n" + text[layer:])
print(f"pin entry case: clk covered on {pin.group(1)} by {rect}")
PYTHON

# Run the top on it, which must stop in the route stage at the covered pin
if run_top covered "$bad"; then
    echo "pin entry case: the route stage passed on the bad abstract"
    exit 1
fi
log="$case_dir/covered/rxbf_top/route.log"
if [ ! -f "$log" ] || ! grep -q 'pin windows: 1 of the pins .*u_part[0-3]/clk on ' "$log"; then
    echo "pin entry case: the top did not stop at a covered clk pin in the route stage"
    exit 1
fi
echo "pin entry case: stopped on the bad abstract as expected"
