#!/bin/sh
# Gated share from an activity file cut off before the script that applies it
python3 "$(dirname "$0")/../../../../scripts/gated_share.py" "$(dirname "$0")/run" 2>&1 | grep 'no script after the table'
