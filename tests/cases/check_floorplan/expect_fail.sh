#!/bin/sh
# Bad floorplan check
! python3 "$(dirname "$0")/../../../scripts/check_floorplan.py" --partition "$(dirname "$0")/bad_partition.def"
