#!/bin/sh
# Shift power from a VCD that was never written
cd "$(dirname "$0")/../../../.." && env VCD=tests/cases/power/missing_vcd/shift.vcd SCOPE=scan_shift_tb/dut SDC=constraints/rxbf_partition_shift.sdc OUT="${CASE_DIR:-build/cases}/power/missing_vcd" openroad -no_splash -exit scripts/shift_power.tcl 2>&1 | grep 'no activity: tests/cases/power/missing_vcd/shift.vcd cannot be read'
