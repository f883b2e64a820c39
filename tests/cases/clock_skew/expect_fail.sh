#!/bin/sh
# Clock skew with the top's clock wire to partition 2 made 2000 times as resistive
cd "$(dirname "$0")/../../.." && mkdir -p build/sta/cases && \
python3 tests/cases/clock_skew/slow_clock_wire.py build/sta/rxbf_top/parasitics.spef build/sta/cases/slow_clock_top.spef \
    u_part2 2000 && \
{ FLAT_TOP_SPEF=build/sta/cases/slow_clock_top.spef ${TIMING_RUN:?set TIMING_RUN as tools/flow.mk does} \
    scripts/clock_skew.tcl > build/sta/cases/clock_skew.log; test $? -ne 0; } && \
grep '^FAIL  register skew' build/sta/cases/clock_skew.log
