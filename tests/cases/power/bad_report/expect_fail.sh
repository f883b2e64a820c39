#!/bin/sh
# Shift power summary of a window whose power report is cut short
python3 "$(dirname "$0")/../../../../scripts/power_summary.py" "$(dirname "$0")/run" 2>&1 | grep 'power.json: not a power report'
