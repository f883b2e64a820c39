#!/bin/sh
# Feed points of a top whose DEF has no TopMetal2 straps: a hand-written DEF with one Metal1 rail a net
cd "$(dirname "$0")/../../../.." || exit 2
case_dir=${CASE_DIR:-build/cases}
mkdir -p "$case_dir"
cat > "$case_dir/no_straps_top.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4581600 1527120 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 7680 11340 ) ( 4573920 11340 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 7680 7560 ) ( 4573920 7560 ) ;
END SPECIALNETS
END DESIGN
DEF
python3 scripts/power_sources.py "$case_dir/no_straps_top.def" 2>&1 | grep 'no level TopMetal2 straps on VDD'
