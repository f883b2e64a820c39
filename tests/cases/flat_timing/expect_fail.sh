#!/bin/sh
# Flat timing on partition parasitics cut short after one net, at each speed grade
cd "$(dirname "$0")/../../.." && mkdir -p build/sta/cases || exit 2
python3 tests/cases/flat_timing/cut_spef.py build/sta/rxbf_partition/parasitics.spef build/sta/cases/cut_partition.spef \
    || exit 2
for grade in ${GRADES:-150 165}; do
    echo "flat timing case: $grade MHz"
    mkdir -p build/sta/cases/$grade
    log=build/sta/cases/flat_timing_$grade.log
    RXBF_GRADE=$grade FLAT_PARTITION_SPEF=build/sta/cases/cut_partition.spef FLAT_REPORT_DIR=build/sta/cases/$grade \
        ${TIMING_RUN:?set TIMING_RUN as tools/flow.mk does} scripts/flat_timing.tcl > $log
    if [ $? -eq 0 ] || ! grep "^FAIL  $grade MHz  parasitics on loaded nets" $log; then
        echo "flat timing case: $grade MHz was not caught, log in $log"
        exit 1
    fi
done
echo "flat timing case: failed at every grade as expected"
