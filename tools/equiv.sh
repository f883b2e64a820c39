#!/usr/bin/env bash
# Equivalence of one level against its RTL

set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: tools/equiv.sh partition|top NETLIST.v|LAYOUT.odb" >&2
    exit 4
fi
level=$1
netlist=$2
SYNTH=${SYNTH:-gatesyn}
PNR=${PNR:-laypnr}
EQUIV=${EQUIV:-eqcheck}
THREADS=${THREADS:-4}
EQUIV_WALL=${EQUIV_WALL:-3600}
[ -f "$netlist" ] || { echo "equiv: no netlist $netlist" >&2; exit 4; }

# Read the level's design, files and libraries from the Makefile
settings=$(make -s --no-print-directory -f Makefile -f - equiv-settings LEVEL="$level" <<'MAKE'
equiv-settings:
	$(if $(design_$(LEVEL)),,$(error no level $(LEVEL)))
	$(info design=$(design_$(LEVEL)))
	$(info files=$(call design_files,$(design_$(LEVEL))))
	$(info blackbox=$(blackbox_$(LEVEL)))
	$(info libs=$(CELL_LIB) $(foreach macro,$(macros_$(LEVEL)),$(call sram_lib,$(macro))))
	$(info synth=$(synth_cmd_$(LEVEL)))
MAKE
)
value() { sed -n "s/^$1=//p" <<< "$settings"; }
design=$(value design)
files=$(value files)
blackbox=$(value blackbox)
libs=$(value libs)
synth=$(value synth)
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' \
    designs/$design.json)

# Work in the real folder, with every input one folder below
# The checker refuses paths through a link and inputs beside its job file.
mkdir -p build/eq
work=$(readlink -f build/eq)/$design
rm -rf "$work"
mkdir -p "$work/in"
netlist=$(readlink -f "$netlist")
echo "equiv $level: $design against $netlist, in $work"
started=$(date +%s)

# Write a netlist from a layout database
from_layout=0
if [[ $netlist == *.odb ]]; then
    from_layout=1
    echo "equiv $level: writing the netlist of $netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/in/layout.v" > "$work/in/write_netlist.tcl"
    $PNR -exit "$work/in/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { tail -n 20 "$work/write_netlist.log"; exit 5; }
    netlist=$work/in/layout.v
fi

# Synthesize again with stages, which guide the proof
# The flow's own command runs with the stages added and its outputs moved here. Its netlist is compared with a
# synthesized netlist under check, so that a stale one shows up.
synth_stages=${synth/tools\/synth.tcl/tools/equiv_synth.tcl}
synth_stages=$(sed -E "s# out=[^ ]+# out=$work/in/synth#" <<< "$synth_stages")
echo "equiv $level: synthesis with stages, log in $work/synth.log"
eval "$synth_stages stages=$work/in/stages" > "$work/synth.log" 2>&1 || { tail -n 20 "$work/synth.log"; exit 5; }
if cmp -s "$work/in/synth/$design.v" "$netlist"; then
    echo "equiv $level: the netlist is the one synthesis writes"
elif [ $from_layout -eq 0 ] && ! grep -q 'sg13g2_sdf' "$netlist"; then
    echo "equiv $level: note, the netlist differs from the one synthesis writes now"
fi

# Hold scan_en low and take scan_out off both sides where the chains are stitched
ref_options=()
job_extra=()
if grep -q 'sg13g2_sdf' "$netlist"; then
    echo "equiv $level: scan flops found, scan_en held at 0 and scan_out taken off both sides"
    python3 tools/equiv_remove_ports.py "$netlist" "$work/in/net.v" "$design" scan_out
    ref_options+=(--remove-port scan_out)
    job_extra+=("constants: {scan_en: 0}")
else
    cp "$netlist" "$work/in/net.v"
fi

# Leave out cells that have no logic, such as fill and antenna cells
physical=$(grep -oE '^\s*sg13g2_(fill|decap|antenna)[a-z0-9_]*' "$work/in/net.v" | tr -d ' ' | sort -u | tr '\n' ' ' || true)
if [ -n "$physical" ]; then
    job_extra+=("ignored_cells: [$(sed -E 's/ +$//; s/ +/, /g' <<< "$physical")]")
fi

# Turn the control rule off for several clocks, which leaves glitches and crossings to sign-off
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
    job_extra+=("control_rule: off")
fi

# Write the reference from the RTL
box_options=()
for box in $blackbox; do
    box_options+=(--blackbox "$box")
done
lib_options=()
for lib in $libs; do
    lib_options+=(--lib "$lib")
done
echo "equiv $level: reference from the RTL"
# shellcheck disable=SC2086
$SYNTH ref --top "$design" "${lib_options[@]}" "${box_options[@]}" "${ref_options[@]}" -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" $files > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 5; }
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/findings.txt" | sed "s/^/equiv $level: finding: /" || true

# Write the job file
lib_list=$(sed -E "s/^ +| +$//g; s/ +/', '/g; s/^/'/; s/$/'/" <<< "$libs")
clock_list=$(sed -E "s/ +/', '/g; s/^/'/; s/$/'/" <<< "$clocks")
sed -e "s#@DESIGN@#$design#g" -e "s#@LIBS@#$lib_list#" -e "s#@CLOCKS@#$clock_list#" \
    -e "s#@THREADS@#$THREADS#" -e "s#@WALL@#$EQUIV_WALL#" tools/equiv_job.yaml > "$work/job.yaml"
printf '%s\n' "${job_extra[@]}" >> "$work/job.yaml"

# Prove the netlist equal
echo "equiv $level: proving, log in $work/eqcheck.log"
proof_started=$(date +%s)
set +e
(cd "$work" && $EQUIV --config job.yaml > run.out 2>&1)
status=$?
set -e
proof=$(( $(date +%s) - proof_started ))
seconds=$(( $(date +%s) - started ))
grep -m1 'Verdict' "$work/run.out" | sed -E 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -n 5 "$work/run.out"
if [ $status -eq 0 ]; then
    echo "equiv $level: PASS, $design equal to its RTL, proof $proof s, whole run $seconds s"
else
    echo "equiv $level: FAIL (exit $status), see $work/run.out, proof $proof s, whole run $seconds s"
fi
exit $status
