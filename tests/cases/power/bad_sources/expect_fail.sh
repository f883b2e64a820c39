#!/bin/sh
# Drop map with a feed point that has no y
cd "$(dirname "$0")/../../../.." || exit 2
mkdir -p build/cases
sh tests/cases/check_floorplan/bad_partition.sh > build/cases/bad_partition.def || exit 2
! env DEF=build/cases/bad_partition.def SOURCES=tests/cases/power/bad_sources/sources.txt POWER=tests/cases/power/bad_sources/instances.tsv OUT=build/power/cases/bad_sources IMAGES=0 openroad -no_splash -exit scripts/ir_map.tcl
