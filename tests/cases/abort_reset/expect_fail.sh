#!/usr/bin/env bash
# Bad abort reset input
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CASE_DIR:-$root/build/cases/abort_reset}
cd "$root"
. tests/one_edit.sh

# Copy the RTL without the core reset of the sequencer's aborting flop
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
sed -i "s/^            aborting    <= 1'b0;\$/            ;/" "$out/rtl/rxbf_sequencer.v"

# Accept the copy only when the edit made exactly this change
expected=$(cat <<'EOF'
<             aborting    <= 1'b0;
---
>             ;
EOF
)
echo "abort reset case: the reset of aborting deleted in $out/rtl/rxbf_sequencer.v"
if ! one_edit rtl/rxbf_sequencer.v "$out/rtl/rxbf_sequencer.v" "$expected"; then
    echo "abort reset case: FAIL, the edit did not make the expected change"
    exit 1
fi

# Build the top bench on the copy and run the case
sed "s|^rtl/|$out/rtl/|" tb/rxbf_tb.f > "$out/rxbf_tb.f"
echo "abort reset case: running abort_reset on the copy"
status=0
result=$(BENCH_FILES="$out/rxbf_tb.f" BENCH_BUILD="$out/bench" THREADS="${THREADS:-4}" PERIOD_NS="${PERIOD_NS:-6.666}" \
    tests/run_bench.sh abort_reset 2>&1) || status=$?
echo "$result" | sed 's/^/    /'

# Require a failure on the LINE_COUNT or EVENTS read after the next line
log=$out/bench/abort_reset.log
mismatch="MISMATCH .*read of 0x00(18|10): got 0x[0-9a-f]*, expected 0x[0-9a-f]*"
if [ ! -f "$out/bench/obj/rxbf_tb" ] || [ ! -f "$log" ]; then
    echo "abort reset case: FAIL, the bench did not build or run on the copy"
    exit 1
fi
if [ "$status" -eq 0 ] || ! grep -q '^BENCH FAIL abort_reset' "$log" || grep -q '^BENCH PASS' "$log" \
        || ! grep -Eq "$mismatch" "$log"; then
    echo "abort reset case: FAIL, the bench did not refuse the copy on LINE_COUNT or EVENTS, log in $log"
    exit 1
fi
grep -E "$mismatch" "$log" | sed 's/^/    /'
echo "abort reset case: failed on the bad input as expected, log in $log"
