#!/bin/bash
# Tap currents on bad sign-off runs of a small two-tap top
cd "$(dirname "$0")/../../.." || exit 2
case_dir=${CASE_DIR:-build/cases}/tap_currents
rm -rf "$case_dir" && mkdir -p "$case_dir" || exit 2

# Write a DEF with one tap a rail on each half of a 600 x 200 um die
write_def() {
    local vss_x=$1
    cat <<TEXT
VERSION 5.8 ;
DESIGN rxbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 100000 170000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 300000 20000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 100000 185000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( ${vss_x} 35000 ) N ;
END PINS
END DESIGN
TEXT
}

# Write one rail's segments: 10 mA from the north tap, 14 mA from the south one, and a strap between them
write_currents() {
    local north=$1 south=$2
    printf 'Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n'
    printf 'TopMetal2,100.0000,%s,TopMetal2,110.0000,%s,6.000e-03\n' "$north" "$north"
    printf 'TopMetal2,100.0000,%s,TopMetal1,100.5000,%s,4.000e-03\n' "$north" "$north"
    printf 'TopMetal2,110.0000,%s,TopMetal2,290.0000,%s,6.000e-03\n' "$north" "$north"
    printf 'TopMetal2,300.0000,%s,TopMetal2,310.0000,%s,9.000e-03\n' "$south" "$south"
    printf 'TopMetal1,300.5000,%s,TopMetal2,300.0000,%s,5.000e-03\n' "$south" "$south"
    printf 'Metal1,300.5000,%s,Metal1,302.0000,%s,1.000e-04\n' "$south" "$south"
}

# Write a whole run of 28.8 mW at 1.2 V, which the taps carry as 24 mA a rail
make_case() {
    local name=$1 vss_x=${2:-300000} power=${3:-28.8}
    local run=$case_dir/$name
    mkdir -p "$run/ir" "$run/layout"
    write_def "$vss_x" > "$run/layout/final.def"
    write_currents 170.0000 20.0000 > "$run/ir/VDD.current.csv"
    write_currents 185.0000 35.0000 > "$run/ir/VSS.current.csv"
    printf 'Net              : VDD\nSupply voltage   : 1.20e+00 V\n' > "$run/ir/VDD.log"
    printf 'Net              : VSS\nSupply voltage   : 0.00e+00 V\n' > "$run/ir/VSS.log"
    local digest
    digest=$(sha256sum "$run/layout/final.def" | cut -d' ' -f1)
    cat > "$run/report.json" <<TEXT
{"name": "rxbf_top", "verdict": "PASS", "figures": {"power_mw": $power},
 "checks": {"ir": {"notes": ["static, with ideal supplies: VDD over its 2 pin shapes on TopMetal2;",
                            "VSS over its 2 pin shapes on TopMetal2"]}},
 "inputs": {"$run/layout/final.def": "$digest"}}
TEXT
}

# Run the script on one case, which must fail with the given message
expect_fail() {
    local name=$1 pattern=$2
    echo "tap currents case: $name"
    python3 scripts/tap_currents.py "$case_dir/$name" > "$case_dir/$name.log" 2>&1
    local status=$?
    cat "$case_dir/$name.log"
    if [ $status -eq 0 ] || ! grep -q '^FAIL  tap currents' "$case_dir/$name.log" \
        || ! grep -q -F -- "$pattern" "$case_dir/$name.log"; then
        echo "tap currents case: $name was not caught"
        exit 1
    fi
}

# Check that the unspoiled case passes, so that each failure below is the spoiled input's
make_case good
echo "tap currents case: good"
if ! python3 scripts/tap_currents.py "$case_dir/good"; then
    echo "tap currents case: the unspoiled run failed"
    exit 1
fi

# Move one VSS tap 30 um east of the solver's node
make_case moved 330000
expect_fail moved "VSS tap at south, x 330.00 (325.00 30.00 335.00 40.00) matches no node of the solver"

# Take the current column out
make_case no_column
cut -d, -f1-6 "$case_dir/no_column/ir/VDD.current.csv" > "$case_dir/no_column/ir/VDD.cut" &&
    mv "$case_dir/no_column/ir/VDD.cut" "$case_dir/no_column/ir/VDD.current.csv"
expect_fail no_column "VDD.current.csv: no column Current"

# Leave one rail's segments out
make_case missing
rm "$case_dir/missing/ir/VSS.current.csv"
expect_fail missing "VSS.current.csv cannot be read"

# Spoil one current
make_case spoiled
sed -i '3s/4.000e-03/4.0e-0x/' "$case_dir/spoiled/ir/VDD.current.csv"
expect_fail spoiled "VDD.current.csv:3: cannot parse"

# Report twice the power, as if the solver had fed half of it elsewhere
make_case elsewhere 300000 57.6
expect_fail elsewhere "so the solver fed the rail elsewhere"

# Name a DEF that the run did not read
make_case other
sed -i 's/"[0-9a-f]\{64\}"/"0000"/' "$case_dir/other/report.json"
expect_fail other "differs from the DEF that the sign-off's run read"
echo "tap currents case: every bad input failed"
