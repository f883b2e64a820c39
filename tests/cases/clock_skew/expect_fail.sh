#!/bin/sh
# Clock skew with the top's clock wire to partition 2 made 2000 times as resistive, at each speed grade
cd "$(dirname "$0")/../../.." && mkdir -p build/sta/cases || exit 2
python3 tests/cases/clock_skew/slow_clock_wire.py build/sta/rxbf_top/parasitics.spef build/sta/cases/slow_clock_top.spef \
    u_part2 2000 || exit 2
for grade in ${GRADES:-150 165}; do
    echo "clock skew case: $grade MHz"
    log=build/sta/cases/clock_skew_$grade.log
    RXBF_GRADE=$grade FLAT_TOP_SPEF=build/sta/cases/slow_clock_top.spef \
        ${TIMING_RUN:?set TIMING_RUN as tools/flow.mk does} scripts/clock_skew.tcl > $log
    if [ $? -eq 0 ] || ! grep "^FAIL  $grade MHz  register skew" $log; then
        echo "clock skew case: $grade MHz was not caught, log in $log"
        exit 1
    fi
done
echo "clock skew case: failed at every grade as expected"
