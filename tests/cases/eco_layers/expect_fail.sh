#!/bin/sh
# Bad ECO layout: the changed top with one spare flip-flop moved by one site, which the comparison must refuse
base="$1"
changed="$2"
cases="${CASE_DIR:-build/cases}"
mkdir -p "$cases"
bad="$cases/eco_moved_spare.def"
awk '!done && /^ *- spare_[0-9]+_sdfrbpq_1_0 / && match($0, /\( [0-9]+ /) {
        x = substr($0, RSTART + 2, RLENGTH - 3) + 480
        $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH - 1)
        done = 1
     }
     { print }
     END { if (!done) exit 1 }' "$changed" > "$bad" || { echo "eco layers case: no spare flip-flop to move"; exit 2; }
if python3 scripts/eco_layers.py "$base" "$bad"; then
    echo "eco_layers passed a layout with a moved spare"
    exit 1
fi
echo "eco_layers refused the moved spare, as it must"
