#!/bin/sh
# Flat timing on partition parasitics cut short after one net
cd "$(dirname "$0")/../../.." && mkdir -p build/sta/cases && \
python3 tests/cases/flat_timing/cut_spef.py build/sta/rxbf_partition/parasitics.spef build/sta/cases/cut_partition.spef && \
{ FLAT_PARTITION_SPEF=build/sta/cases/cut_partition.spef FLAT_REPORT_DIR=build/sta/cases ${TIMING_RUN:?set TIMING_RUN as tools/flow.mk does} \
    scripts/flat_timing.tcl > build/sta/cases/flat_timing.log; test $? -ne 0; } && \
grep '^FAIL  parasitics on loaded nets' build/sta/cases/flat_timing.log
