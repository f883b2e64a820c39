#!/bin/sh
# Bad pattern file for the WTM script
! python3 "$(dirname "$0")/../../scripts/wtm.py" "$(dirname "$0")/wtm_bad.txt"
