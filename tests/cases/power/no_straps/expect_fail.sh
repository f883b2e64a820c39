#!/bin/sh
# Feed points of a top whose DEF has no TopMetal2 straps
! python3 "$(dirname "$0")/../../../../scripts/power_sources.py" "$(dirname "$0")/top.def"
