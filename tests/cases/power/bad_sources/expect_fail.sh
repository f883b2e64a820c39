#!/bin/sh
# Drop map with a feed point that has no y
cd "$(dirname "$0")/../../../.." && ! env DEF=tests/cases/check_floorplan/bad_partition.def SOURCES=tests/cases/power/bad_sources/sources.txt POWER=tests/cases/power/bad_sources/instances.tsv OUT=build/power/cases/bad_sources IMAGES=0 openroad -no_splash -exit scripts/ir_map.tcl
