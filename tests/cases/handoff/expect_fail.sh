#!/bin/bash
# Hand-off checks on bad views, with the functional SDC and sessions of one speed grade
cd "$(dirname "$0")/../../.." || exit 2
grade=${GRADE:-150}
other=$([ "$grade" = 150 ] && echo 165 || echo 150)
tag=func_$grade
lef=${LEF:-build/handoff/rxbf_top/rxbf_top.lef}
def=${DEF:-build/layout/rxbf_top/final.def}
view=${VIEW:-build/handoff/rxbf_top/rxbf_top_func_slow}
liberty=${view}_max.lib
sdc=${SDC:-build/handoff/rxbf_top/rxbf_top_$tag.sdc}
other_sdc=$(dirname "$sdc")/rxbf_top_func_$other.sdc
tech_lef=${TECH_LEF:?set TECH_LEF to the technology LEF}
readback=${READBACK_DIR:-build/h_views/readback}
scratch=${SCRATCH_DIR:-build/h_views/rxbf_top}
case_dir=${CASE_DIR:-build/cases}/handoff/$grade
echo "handoff case: $grade MHz, $sdc"
for file in "$lef" "$def" "$liberty" "${view}_min.lib" "$sdc" "$other_sdc" "$tech_lef" "$readback/flow_${tag}_slow.tsv" \
    "$readback/chip_${tag}_slow.tsv" "$readback/credit_${tag}_slow.tsv" "$readback/crossing_${tag}_slow.tsv" \
    "$readback/chip_${tag}_slow.log" "$readback/chip_${tag}_slow.v" "$readback/chip_${tag}_slow.sdc" \
    "$scratch/rxbf_top_${tag}_source.tsv" "$scratch/rxbf_top_${tag}_handoff.tsv" "$scratch/sdc_read_$tag.log"; do
    if [ ! -f "$file" ]; then
        echo "handoff case: needs $file (make views handoff-readback)"
        exit 1
    fi
done
rm -rf "$case_dir" && mkdir -p "$case_dir" || exit 2

# Read back views, which must fail with the given line
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    echo "handoff case: $name"
    "$@" > "$case_dir/$name.log" 2>&1
    local status=$?
    grep '^FAIL' "$case_dir/$name.log"
    if [ $status -eq 0 ] || ! grep -q -F -- "$pattern" "$case_dir/$name.log"; then
        echo "handoff case: $name was not caught"
        exit 1
    fi
}
if [ -z "$TIMING_RUN" ] || [ -z "$READBACK_ENV" ]; then
    echo "handoff case: needs TIMING_RUN and READBACK_ENV (make check-handoff)"
    exit 1
fi
readback_check() {
    python3 scripts/handoff_readback.py --grade $grade --lef "$1" --def "$def" --sdc "func:${4:-$sdc}" \
        --tech-lef "$tech_lef" --liberty "$2" --timing "func:slow:$case_dir/flow_${tag}_slow.tsv:$3"
}
cp "$readback/flow_${tag}_slow.tsv" "$readback/credit_${tag}_slow.tsv" "$readback/crossing_${tag}_slow.tsv" "$case_dir/"

# Check that the views as built pass
echo "handoff case: views as built"
if ! readback_check "$lef" "$liberty" "$readback/chip_${tag}_slow.tsv" > "$case_dir/good.log" 2>&1; then
    grep '^FAIL' "$case_dir/good.log"
    echo "handoff case: the views as built fail, so the bad cases prove nothing"
    exit 1
fi

# Leave out one pin and move one tap of VDD by 60 um
awk '/^  PIN irq$/ { skip = 1 } !skip { print } /^  END irq$/ { skip = 0 }' "$lef" > "$case_dir/pin_tap.lef"
python3 - "$case_dir/pin_tap.lef" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index("  PIN VDD")
match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
x0, y0, x1, y1 = (float(value) for value in match.groups())
moved = f"RECT  {x0 + 60:.3f} {y0} {x1 + 60:.3f} {y1} ;"
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
PYTHON
expect_fail missing_pin "(1 missing, 0 extra)" \
    readback_check "$case_dir/pin_tap.lef" "$liberty" "$readback/chip_${tag}_slow.tsv"
expect_fail moved_tap "FAIL  $grade MHz  VDD taps in the LEF are the DEF's boxes" \
    readback_check "$case_dir/pin_tap.lef" "$liberty" "$readback/chip_${tag}_slow.tsv"

# Obstruct all of Metal3, pins and all
awk '{ print } /^    LAYER Metal3 ;$/ && !done { print "     RECT  0 0 4581.6 1527.12 ;"; done = 1 }' "$lef" \
    > "$case_dir/covered.lef"
expect_fail covered_pins "signal pin shapes lie under an obstruction" \
    readback_check "$case_dir/covered.lef" "$liberty" "$readback/chip_${tag}_slow.tsv"

# Obstruct one pin alone, and close the window of another with a sliver beside it
obstruct_near() {
    python3 - "$lef" "$1" "$2" "$3" <<'PYTHON'
import re, sys
path, out, name, side = sys.argv[1:]
text = open(path).read()
pin = re.search(rf"^  PIN {re.escape(name)}\n.*?LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M | re.S)
layer = pin.group(1)
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
rect = (x0, y0, x1, y1) if side == "over" else (x1, y0, x1 + 0.1, y1)
start = text.index(f"\n    LAYER {layer} ;\n", text.index("\n  OBS\n")) + len(f"\n    LAYER {layer} ;\n")
line = "     RECT  %.3f %.3f %.3f %.3f ;\n" % rect
open(out, "w").write(text[:start] + line + text[start:])
PYTHON
}
obstruct_near "$case_dir/one_pin.lef" irq over || exit 2
expect_fail one_covered_pin "1 signal pin shapes lie under an obstruction" \
    readback_check "$case_dir/one_pin.lef" "$liberty" "$readback/chip_${tag}_slow.tsv"
obstruct_near "$case_dir/closed_window.lef" irq beside || exit 2
expect_fail closed_window "1 pin shapes have an obstruction of their layer within its spacing" \
    readback_check "$case_dir/closed_window.lef" "$liberty" "$readback/chip_${tag}_slow.tsv"

# Rename one pin of the timing view, and cut another view short
sed 's/pin("irq")/pin("irq_n")/' "$liberty" > "$case_dir/renamed.lib"
expect_fail renamed_pin "(1 missing, 1 extra)" readback_check "$lef" "$case_dir/renamed.lib" "$readback/chip_${tag}_slow.tsv"
head -c 200000 "$liberty" > "$case_dir/cut.lib"
expect_fail cut_liberty "FAIL  $grade MHz  Liberty: " readback_check "$lef" "$case_dir/cut.lib" "$readback/chip_${tag}_slow.tsv"

# Give the model 0.2 ns more setup slack on one input and 0.2 ns less on another, and spoil one figure
awk -F'\t' -v OFS='\t' '$1 == "adc_data[0]" && $4 == "setup" { $5 += 0.2 } { print }' "$readback/chip_${tag}_slow.tsv" \
    > "$case_dir/optimistic.tsv"
expect_fail optimistic_model "1 better, 0 over" readback_check "$lef" "$liberty" "$case_dir/optimistic.tsv"
awk -F'\t' -v OFS='\t' '$1 == "adc_data[1]" && $4 == "setup" { $5 -= 0.2 } { print }' "$readback/chip_${tag}_slow.tsv" \
    > "$case_dir/pessimistic.tsv"
expect_fail pessimistic_model "0 better, 1 over" readback_check "$lef" "$liberty" "$case_dir/pessimistic.tsv"
awk -F'\t' -v OFS='\t' '$1 == "adc_data[0]" && $4 == "hold" { $5 = "0.2x" } { print }' "$readback/chip_${tag}_slow.tsv" \
    > "$case_dir/spoiled.tsv"
expect_fail spoiled_slack "could not convert" readback_check "$lef" "$liberty" "$case_dir/spoiled.tsv"

# Write a late Liberty whose irq leaves the block 0.05 ns earlier than in the layout, and time the chip with it
gap=$(awk -F'\t' '$1 == "irq" && $4 == "setup" { print $5 }' "$readback/flow_${tag}_slow.tsv" \
    "$readback/chip_${tag}_slow.tsv" | awk 'NR == 1 { flow = $1 } NR == 2 { printf "%.4f", flow - $1 + 0.05 }')
python3 - "$liberty" "$case_dir/better_max.lib" "$gap" <<'PYTHON'
import re, sys
source, target, gap = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
start = text.index('pin("irq")')
end = text.index("pin(", start + 1)
late = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*?)(\);)",
              lambda table: table.group(1) + re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) - gap:.6g}",
                                                    table.group(2)) + table.group(3), text[start:end], flags=re.S)
open(target, "w").write(text[:start] + late + text[end:])
PYTHON
cp "${view}_min.lib" "$case_dir/better_min.lib"
mkdir -p "$case_dir/model" && cp "$readback/chip_${tag}_slow.v" "$readback/chip_${tag}_slow.sdc" "$case_dir/model/"
echo "handoff case: timing the chip with a late view whose irq arcs are $gap ns shorter"
if ! env $READBACK_ENV READBACK_DIR="$case_dir/model" VIEW="$case_dir/better" STEP=time MODE=func GRADE=$grade \
    CORNER=slow $TIMING_RUN scripts/handoff_readback.tcl > "$case_dir/model/time_${tag}_slow.log" 2>&1; then
    echo "handoff case: the chip's timing on the bad model stopped, log in $case_dir/model/time_${tag}_slow.log"
    exit 1
fi
expect_fail better_model "better through the model: irq setup" \
    readback_check "$lef" "$case_dir/better_max.lib" "$case_dir/model/chip_${tag}_slow.tsv"

# Let one tck to clk path reach a port of the view
cp "$case_dir/crossing_${tag}_slow.tsv" "$case_dir/crossing_good.tsv"
awk -F'\t' -v OFS='\t' '$1 == "tck" && $2 == "clk" && $3 == "setup" { $5 = 1 } { print }' \
    "$case_dir/crossing_good.tsv" > "$case_dir/crossing_${tag}_slow.tsv"
expect_fail crossing_port "FAIL  $grade MHz  func/slow: tck to clk bounded in the SDC by" \
    readback_check "$lef" "$liberty" "$readback/chip_${tag}_slow.tsv"
if ! grep -q ', 1 at a port of the view' "$case_dir/crossing_port.log"; then
    echo "handoff case: crossing_port was not caught"
    exit 1
fi
cp "$case_dir/crossing_good.tsv" "$case_dir/crossing_${tag}_slow.tsv"

# Warn while the chip reads the views
{ cat "$readback/chip_${tag}_slow.log"; echo "[WARNING ORD-0000] a warning of the reader"; } > "$case_dir/chip_slow.log"
expect_fail chip_warning "1 warnings or errors while the chip read the views" \
    python3 scripts/handoff_readback.py --grade $grade --lef "$lef" --def "$def" --sdc "func:$sdc" --tech-lef "$tech_lef" \
    --liberty "$liberty" --log "$case_dir/chip_slow.log"

# Read back the other grade's functional SDC as this grade's
expect_fail other_grade "FAIL  $grade MHz  func: $other_sdc serves the speed grade $other" \
    readback_check "$lef" "$liberty" "$readback/chip_${tag}_slow.tsv" "$other_sdc"

# Hand off an SDC that reads another file, a reading with one port slack changed, and the other grade's SDC
sdc_check() {
    python3 scripts/handoff_sdc_check.py --grade $grade --sdc "$1" --log "$scratch/sdc_read_$tag.log" \
        --source "$scratch/rxbf_top_${tag}_source.tsv" --handoff "$2"
}
{ cat "$sdc"; echo "source clock_arrival.tcl"; } > "$case_dir/sources.sdc"
expect_fail sdc_source "1 line reads another file" \
    sdc_check "$case_dir/sources.sdc" "$scratch/rxbf_top_${tag}_handoff.tsv"
awk -F'\t' -v OFS='\t' '$1 == "irq" && $3 == "slow" && $4 == "setup" { $5 -= 0.01 } { print }' \
    "$scratch/rxbf_top_${tag}_handoff.tsv" > "$case_dir/changed_handoff.tsv"
expect_fail sdc_slack "1 differ" sdc_check "$sdc" "$case_dir/changed_handoff.tsv"
awk -F'\t' -v OFS='\t' '$1 == "tck->clk" && $3 == "slow" && $4 == "setup" { $5 += 40 } { print }' \
    "$scratch/rxbf_top_${tag}_handoff.tsv" > "$case_dir/unbounded_handoff.tsv"
expect_fail sdc_crossing "1 differ" sdc_check "$sdc" "$case_dir/unbounded_handoff.tsv"
expect_fail sdc_grade "serves the speed grade $other MHz" \
    sdc_check "$other_sdc" "$scratch/rxbf_top_${tag}_handoff.tsv"
if ! grep -q "FAIL  $other_sdc: 2 clocks at the period of a grade that the file does not serve" \
    "$case_dir/sdc_grade.log"; then
    echo "handoff case: the clocks of sdc_grade were not caught"
    exit 1
fi

echo "handoff case: every bad input failed as expected at $grade MHz"
