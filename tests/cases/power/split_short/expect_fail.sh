#!/bin/sh
# Split of a report whose instances add up to less than its own total
python3 "$(dirname "$0")/../../../../scripts/power_split.py" "$(dirname "$0")/run" 2>&1 | grep 'instances add up to 1.200 mW, the report gives 3.000 mW'
