#!/usr/bin/env bash
# Bad reset capture input: a copy of the RTL whose register file, sequencer and aligner take the core reset that
# asserts at once again, synthesized by the project's own target, which the check must refuse
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CASE_DIR:-$root/build/cases/reset_capture}
rm -rf "$out"
mkdir -p "$out"

# What the synthesis of the top reads
cd "$root"
cp -r Makefile handoff.mk tools designs rtl constraints scripts "$out/"
sed -i '/^    rxbf_aligner u_aligner (/,/^    );/s/(core_sync_rst_n)/(core_rst_n)/
/^    rxbf_regs u_regs (/,/^    );/s/(core_sync_rst_n)/(core_rst_n)/
/^    rxbf_sequencer u_sequencer (/,/^    );/s/(core_sync_rst_n)/(core_rst_n)/' "$out/rtl/rxbf_top.v"
changed=$(diff rtl/rxbf_top.v "$out/rtl/rxbf_top.v" | grep -c '^>' || true)
if [ "$changed" -ne 3 ]; then
    echo "reset capture case: the edit changed $changed lines, not the three reset connections"
    exit 1
fi
diff rtl/rxbf_top.v "$out/rtl/rxbf_top.v" | sed 's/^/    /' || true

echo "reset capture case: synthesizing the copy, log in $out/build/synth/rxbf_top/synth.log"
make --no-print-directory -C "$out" THREADS="${THREADS:-4}" synth-top > "$out/make.log" 2>&1 || {
    tail -n 20 "$out/make.log"; echo "reset capture case: the copy did not synthesize"; exit 1; }

if result=$(make --no-print-directory -s -C "$root" reset-capture-netlist NETLIST="$out/build/synth/rxbf_top/rxbf_top.v" \
        LABEL=bad-copy 2>&1); then
    echo "$result" | grep -v '^ '
    echo "reset capture case: the check passed the copy"
    exit 1
fi
echo "$result" | grep -v '^       '
for group in tap_acknowledge tap_response tap_read_data axi_acknowledge axi_active axi_unmapped axi_read_data; do
    echo "$result" | grep -q "^FAIL  u_regs\.$group: " || { echo "expected a failure of u_regs.$group"; exit 1; }
done
echo "$result" | grep -q '^RESETCAPTURE FAIL bad-copy: 7 of 7 groups failed$' || { echo "expected 7 of 7 groups to fail"; exit 1; }
echo "reset capture case: failed on the bad input as expected"
