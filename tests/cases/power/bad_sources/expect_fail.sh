#!/bin/sh
# Drop map with a feed point that has no y
cd "$(dirname "$0")/../../../.." || exit 2
case_dir=${CASE_DIR:-build/cases}
mkdir -p "$case_dir"
sh tests/cases/check_floorplan/bad_partition.sh > "$case_dir/bad_partition.def" || exit 2
env DEF="$case_dir/bad_partition.def" SOURCES=tests/cases/power/bad_sources/sources.txt POWER=tests/cases/power/bad_sources/instances.tsv OUT="$case_dir/power/bad_sources" IMAGES=0 openroad -no_splash -exit scripts/ir_map.tcl 2>&1 | grep "'VDD TopMetal1 1050.900' is not NET LAYER X Y"
