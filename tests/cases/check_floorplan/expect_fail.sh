#!/bin/sh
# Bad floorplan check, on the DEF that bad_partition.sh writes
here="$(dirname "$0")"
mkdir -p "$here/../../../build/cases"
def="$here/../../../build/cases/bad_partition.def"
sh "$here/bad_partition.sh" > "$def" || exit 2
! python3 "$here/../../../scripts/check_floorplan.py" --partition "$def"
