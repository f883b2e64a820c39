Proustite-RXBF power
====================

Proustite-RXBF runs from one 1.2 V supply, ``VDD`` and ``VSS``. The chip feeds the block at six taps a rail, on the
northmost and the southmost TopMetal2 strap of the rail at 1/6, 1/2 and 5/6 of the die width. From there the top's
TopMetal2 and TopMetal1 straps carry the current to the top's own rows, to its table SRAMs and to the TopMetal1 pins of
the four partitions, and each partition spreads it over its own grid (*Proustite-RXBF floorplan*, section *Power grid*).

The static drop is signed off at 1.25 times the greater of two powers: the power of the testbench's workload, which is
the design's power virus, and the power of shifting the scan chains. This guide defines both, gives their figures for
each level, ranks them, and shows where the drop was worst and how the grid and the placement clear it.

Power and drop at hand-off
--------------------------

The table gives each level's power and drop on the release 1.4 layouts (the flow of commit 4413a36; the partition's
layout is byte for byte release 1.3's). Workload power and drop come from the sign-off runs
2026-12-25-partition-signoff-1.4 and 2026-12-25-top-signoff-1.4, shift power from shift run 2026-12-25-shift-1.4 on the
same layouts. The top's figures are the whole block's, its four partitions included. All of them rest on the typical
corner without glitches, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload (mW)
     - Worst shift window (mW)
     - Shift over workload
     - Drop at the workload, worst rail (mV)
     - Drop at 1.25 times against its share
   * - Partition, each copy
     - 32.39
     - 17.70
     - 0.547
     - 0.635
     - 0.066% of 0.6%
   * - Top's own logic and table SRAMs
     - 15.17
     -
     -
     -
     -
   * - Whole block (top with four partitions)
     - 144.73
     - 74.04
     - 0.512
     - 6.53, from the taps
     - 0.681% of 1.4%
   * - Across the hierarchy, the worst partition cell
     -
     -
     -
     - 7.17 (``VDD``)
     - 0.746% of 2% (``make hierarchy-drop``)

The workload sets the peak at both levels, so the drop is signed off at 1.25 times the workload power. The worst drop of
each hot spot before and after the fixes of the closure is in *Hot spots and fixes*, with the maps of the release 1.4
layouts. Release 1.3 drew 145.01 mW, with 0.500% at the top and 0.690% across the hierarchy, release 1.2 177.83 mW,
with 0.535% and 0.756%, and release 1.1 170.61 mW.

Drop limits
-----------

A rail may drop 2% of the supply at 1.25 times the peak power. The partition takes 0.6% of that and the top 1.4%, so that
a cell in a partition sees at most the top's drop to the partition's pins plus the partition's own. The sign-off judges
the drop at the workload's own power, so the locked limits are the shares divided by 1.25. Because the static drop is
linear in the load, both forms are the same test.

.. list-table:: Drop limits
   :header-rows: 1

   * - Level
     - Share at 1.25 times peak
     - Limit at the workload's power (``ir_drop_pct``)
     - Limit in mV at 1.25 times peak
   * - Partition
     - 0.6%
     - 0.48%
     - 7.2
   * - Top
     - 1.4%
     - 1.12%
     - 16.8

If the shift power of a level exceeded its workload power, the shift would set the peak, and the level's
``ir_drop_pct`` would have to shrink by the ratio of the two. Neither level's shift comes near its workload (below), so
the locked limits stand.

Before the first layout the workload was estimated at 0.25 A to 0.35 A at 1.2 V. That estimate is replaced by the power
that the sign-off measures on the final layouts, and every budget in this guide rests on the measured power.

The same limits hold at both speed grades (*Proustite-RXBF timing*, section *Speed grades*). Each grade's drop is judged
on its own measured workload power, at 1.25 times the greater of that power and the measured shift power. The 165 MHz
sign-off runs the workload at its own ``clk`` period, so its power and drop are measured, not scaled from the 150 MHz
figures. Shift runs at 25 MHz at both grades, so its power does not change with the grade.

Workload power
--------------

The workload is the testbench's ``+test=workload`` run: about 35,600 cycles of ``clk`` at 6.666 ns (237 us), with the
tables written over AXI4-Lite, then lines of samples from all 64 channels and 2,048 beam samples checked. The 165 MHz
sign-off runs the same cycles at 6.060 ns. The sign-off's power check runs it on the final netlist of the level with
extracted parasitics at the typical corner and averages over the whole run. The partition is measured as
``dut.u_part0``, and at the top each of the four partitions counts with that figure. Glitches are not counted, since the
activity comes from a run without cell delays.

.. list-table:: Workload power, from the sign-off runs 2026-12-24-partition-signoff-df30a15 and 2026-12-24-top-signoff-8b53bc7
   :header-rows: 1

   * - Level
     - Total (mW)
     - Of which
   * - Partition
     - 32.39
     - 32.39 mW for ``dut.u_part0``, the four echo FIFO SRAMs (9.42 mW) included
   * - Top
     - 145.01
     - four partitions at 32.39 mW each, and 15.46 mW for the top's own logic and table SRAMs

Release 1.2 gave 40.44 mW and 177.83 mW, and release 1.1 38.86 mW and 170.61 mW, with 15.15 mW for the top's own.
Release 1.0 (commit 4103ec5) gave 38.86 mW and 171.62 mW, with 16.17 mW for the top's own, of which the new clock
tree saved 1.0 mW. The layouts of commit 365a25d gave 38.84 mW and 172.50 mW, and those of commit 7c9e3ff 38.96 mW and 172.57 mW. As a
cross-check on the layouts of 7c9e3ff,
``tools/shift_power.sh workload`` ran the same test on the top's routed netlist around the partitions' RTL and reported
the top's own power in the layout tool as 13.62 mW, 19% less than the sign-off's 16.75 mW for the same part.

Power recovery of release 1.3
-----------------------------

Release 1.2 drew 177.83 mW under the workload. Its power report, split by unit and cell kind with
``scripts/power_split.py``, put the rise against release 1.1 in the spare flip-flops' clock pins and a larger
partition clock tree, and showed 1,760 of the partition's 4,580 registers clocked in every cycle while loading at most
once a frame (run record *Workload power of releases 1.1 and 1.2 traced*). ``scripts/gated_share.py`` gives the share
of each unit's registers whose clock is gated off, averaged over the cycles of the workload.

Each step below was judged on its layout through the clock tree stage and the global routes (setup, hold, overflow and
cell area from the flow's reports), and its power was then taken by the sign-off's power check on the final layout of
the same run, because no earlier stage carries the workload's activity. All powers are typical-corner estimates
without glitches.

.. list-table:: Steps of the recovery, sign-off power on each step's final layout
   :header-rows: 1

   * - Step
     - Partition (mW)
     - Top's own (mW)
     - Block (mW)
     - Partition setup / hold at sign-off (ns)
     - Partition cell area (um2)
   * - Release 1.2 (2026-12-24-partition-signoff-620f9d2, 2026-12-24-top-signoff-620f9d2)
     - 40.44
     - 16.08
     - 177.83
     - +0.315 / +0.088
     - 572,788
   * - 1. Clock gates on the delay accumulators, echo FIFO write words, lane weights and partition sum registers (RTL of
       commit 3e2ccb3); the plan still sized the outline from the smaller area
     - 32.35 (-8.09)
     - 16.08
     - 145.5
     - +0.239 / +0.108
     - 550,170 (flow)
   * - 2. Clock gates on the sequencer's table write data (same commit)
     - 32.35
     - 15.13 (-0.95)
     - 144.5
     - as step 1
     - as step 1
   * - 3. Release 1.2's outline held, and the repairs aimed at 0.3 ns of setup (commit 7f3fb40)
     - 33.05 (+0.70)
     - 15.07
     - 147.3
     - +0.535 / +0.095
     - 553,515
   * - 4. Spare clusters laid before placement in four rows, each with a clock gate held open (commit 1fe36b8)
     - 33.15 (+0.11)
     - not signed off
     -
     - +0.447 / +0.100
     - 549,021
   * - 5. Release 1.2's pins held at both levels, and the top's repairs aimed at 0.7 ns (commits df30a15 and
       8b53bc7, release 1.3; 2026-12-24-partition-signoff-df30a15, 2026-12-24-top-signoff-8b53bc7)
     - 32.39 (-0.77)
     - 15.46
     - 145.01
     - +0.486 / +0.100
     - 547,615

Step 1 took the synthesized partition from 27,246 to 24,681 cells and from 435,746 to 414,844 um2, since the hold
multiplexers of 1,184 registers went, and the clock tree's power fell from 7.38 to 4.55 mW a partition because the
gated branches stop below their gates. The registers clocked in every cycle fell from 1,760 to 784 a partition, and
the gated share of its registers rose from 52.9% to 74.9%: the delay accumulators from 0% to 85.2%, the echo FIFOs to
40.1%, the partition sum to 64.0%. Step 2 took the top's synthesized logic from 5,219 to 4,828 cells. The gates cost
setup: the partition's sign-off setup fell to +0.239 ns, under the 0.30 ns that the partition holds, because the first
gated layout shrank and the repairs stopped at zero slack. Step 3 bought the setup back for 0.7 mW a partition and
3,300 um2 of larger cells. In the partition, step 5 only moved pins back, so its 0.77 mW show how much one layout's
power moves with placement. Step 4 rearranged the spares (*Proustite-RXBF floorplan*, section *Spare cells*); a gate
tied shut in front of the spare flip-flops would have saved about 0.57 mW a partition, but the sign-off's
``constrained`` check then found the scan inputs behind them untimed, so the gate is held open.

The clock tree itself (leaf buffer sizes and count, clock wire), cells sized beyond what their paths need, and the
repair buffers were not worked on in this release, because the block was already 15 mW under its target of 160.0 mW.
The largest remaining parts are the echo FIFO SRAMs (9.42 mW a partition), the clock network (5.03 mW) and the channel
bus register (about 2.8 mW, 230 registers that must repeat ``chan_in_*`` in every cycle).

Shift power
-----------

In shift mode ``test_mode`` and ``scan_en`` are held at 1 and every clock runs at 25 MHz (40 ns), so every scan flop
shifts on every edge (*Proustite-RXBF test*, section *Shift mode*). ``test_mode`` also holds every clock gate open, so
the gates that cut the workload's clock power since release 1.3 save nothing in shift. The patterns are those of the
shift test, ``tests/scan/patterns.py``: each chain gets six vectors of its own length, a pseudo-random vector, all
zeros, all ones, a run of zeros then ones, an alternating vector and a second pseudo-random vector, shifted back to back
and followed by zeros until the last vector has come out.

``tools/shift_power.sh`` writes the stitched netlist of each level from its routed layout, shifts the patterns through
every chain at once in ``tests/scan/scan_shift_tb.sv``, and dumps one VCD for each vector of the longest chain (1,140
cycles) and one for the flush behind them. ``scripts/power_dump.sv`` does the dumping beside the bench. Each window is
then reported by ``scripts/shift_power.tcl`` in the layout tool, with the level's shift-mode constraints, the typical
corner and extracted parasitics. At the top, the top's own netlist and each of the four partitions are reported from the
same VCD, and the partitions' Liberty power is replaced by their own reports. ``scripts/power_summary.py`` adds the
runs of each window, ranks the windows and writes the tables below against the sign-off's workload:

.. code-block:: sh

   LAYOUT_DIR=build/layout13 POWER_DIR=build/power/shift13 SIGNOFF_DIR=build/signoff \
       LAYOUTS="the final layouts of commit df30a15" THREADS=3 tools/shift_power.sh

The partition's run takes about 4 minutes and the top's about 40 at 3 threads. The netlists and every window's
power are read from copies of the layout inputs, which the script takes in ``POWER_DIR/inputs/`` when it starts: both
levels' ``final.odb`` and ``scan_chains.rpt``, the partition's LEF and its typical and slow Liberty views, and the
shift and functional constraints. ``inputs/manifest.tsv`` gives each copy's SHA256 and its source path, and the
summaries and the tables' titles name each level's ``final.odb`` by the first 8 digits of its checksum. Before the
tables and at the end of the run, the sources are compared with the manifest. If a layout was rebuilt during the run,
the script names the changed file and exits with ``REFUSED``, because the results then describe layouts that are no
longer on disk:

.. code-block:: text

   inputs: rxbf_top/final.odb changed during the run, .../rxbf_top/final.odb is now 60679064, the copy 1e699b53
   shift_power: REFUSED at the end of the run, because 1 of 13 source files no longer match the copies that the
   results were computed from (.../inputs/manifest.tsv)

The tables are written only from level folders whose own ``manifest.tsv`` gives the same checksums as the current
run's. A level that was run on other layouts must be run again. You can run ``tools/shift_power.sh inputs`` to take
the copies and compare them only, as a quick check of a layout folder before the long run.

The weighted transition metric (WTM) of *Reduction of Testing Power with Pulsed Scan Flip-flop for Scan Based Testing*,
section V, weights each transition of a vector by the number of flops it passes while the vector is loaded. Its
normalized form is the WTM over its largest value, and for a vector loaded into quiet flops it equals twice the share of
flops that toggle in a cycle (*Proustite-RXBF test*, section *Weighted transition metric*). The tables give the WTM of
the vector that the partition chains load in each window, and the measured share of flop outputs that toggle in a cycle.
The figures come from shift run 2026-12-24-shift-1.3 on the final layouts of commit df30a15, and the workload from the
sign-off runs of the same layouts. They are estimates at the typical corner without glitches.

.. list-table:: Partition shift power by window, shift run 2026-12-24-shift-1.3 on the final layouts of commit df30a15, estimates
   :header-rows: 1

   * - Window
     - Vector loaded
     - Normalized WTM
     - Flops toggling a cycle
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - SRAMs (mW)
     - Total (mW)
   * - 0
     - pseudo-random
     - 0.498
     - 0.249
     - 2.22
     - 4.50
     - 1.35
     - 0.63
     - 8.69
   * - 1
     - zeros
     - 0
     - 0.252
     - 2.22
     - 4.56
     - 1.48
     - 1.73
     - 9.99
   * - 2
     - ones
     - 0
     - 0.001
     - 2.21
     - 2.41
     - 0.01
     - 1.78
     - 6.42
   * - 3
     - zeros then ones
     - 0.001
     - 0.001
     - 2.21
     - 2.41
     - 0.02
     - 3.53
     - 8.16
   * - 4
     - alternating
     - 1.000
     - 0.500
     - 2.22
     - 6.64
     - 2.43
     - 3.68
     - 15.00
   * - 5
     - pseudo-random
     - 0.509
     - 0.755
     - 2.23
     - 8.71
     - 3.71
     - 3.01
     - 17.70
   * - 6
     - flush (zeros)
     - 0
     - 0.252
     - 2.22
     - 4.57
     - 1.48
     - 1.66
     - 9.92

At the top, the windows follow the partition chains, which are the longest. The top's own chains (484, 485, 485, 92 and
146 flops) load all six vectors within the first 2,910 cycles and shift zeros after that, so the top's own power is
largest in windows 0 to 2.

.. list-table:: Top shift power by window, shift run 2026-12-24-shift-1.3 on the final layouts of commit df30a15, estimates
   :header-rows: 1

   * - Window
     - Vector loaded by the partition chains
     - Normalized WTM
     - Flops toggling a cycle
     - Four partitions (mW)
     - Top's own (mW)
     - Total (mW)
   * - 0
     - pseudo-random
     - 0.506
     - 0.250
     - 35.58
     - 4.53
     - 40.11
   * - 1
     - zeros
     - 0
     - 0.239
     - 40.24
     - 5.40
     - 45.64
   * - 2
     - ones
     - 0
     - 0.039
     - 26.06
     - 7.43
     - 33.49
   * - 3
     - zeros then ones
     - 0.001
     - 0.001
     - 32.64
     - 2.03
     - 34.67
   * - 4
     - alternating
     - 1.000
     - 0.458
     - 60.70
     - 2.29
     - 62.99
   * - 5
     - pseudo-random
     - 0.507
     - 0.690
     - 71.60
     - 2.50
     - 74.10
   * - 6
     - flush (zeros)
     - 0
     - 0.230
     - 39.98
     - 2.20
     - 42.18

The workload of the partition comes from its sign-off run 2026-12-24-partition-signoff-df30a15, on the same
``final.def``. The top's comes from 2026-12-24-top-signoff-8b53bc7, whose top layout was laid out again after the shift
run had taken its copy, with repairs aimed at more setup slack and the partition unchanged byte for byte. The top's
workload figure is therefore that of the later top layout, in which the four partitions make up 129.55 mW.

.. list-table:: Shift power against workload power, shift run 2026-12-24-shift-1.3 on the final layouts of commit df30a15, estimates
   :header-rows: 1

   * - Level
     - Workload (mW)
     - Shift, average over the run (mW)
     - Shift, worst window (mW)
     - Worst shift over workload
   * - Partition
     - 32.39
     - 10.84
     - 17.70 (window 5)
     - 0.547
   * - Top
     - 145.01 (top layout of commit 8b53bc7)
     - 47.60
     - 74.10 (window 5)
     - 0.511

The worst window of 1,140 cycles (45.6 us) is long enough to count as a static load, so it is the shift figure that is
compared with the workload. At both levels the workload is the greater, by 1.83 times at the partition and 1.96 times
at the top, so the drop is signed off at 1.25 times the workload power, 40.48 mW for each partition and 181.27 mW for
the top. Release 1.1 (commit 00cd31d) had worst windows of 18.00 and 75.50 mW against workloads of 38.86 and
170.61 mW (0.463 and 0.443), so the clock gates brought the workload closer to the shift without reaching it.

The tables above come from the release 1.3 layouts. Shift run 2026-12-25-shift-1.4 repeated them on the release 1.4
layouts, with the script reading copies of its inputs (partition ``final.odb`` 53ffd83f, top ``final.odb`` defa6f44).
The partition's average and worst window are the same, 10.84 and 17.70 mW. The top's are 47.49 and 74.04 mW (window 5)
against a workload of 144.73 mW, a ratio of 0.512, and every top window lies within 0.3 mW of the table above. At both
levels the WTM orders 13 of 18 window pairs as power does, and the toggle share 20 and 18 of 21, as on release 1.3.

Ranking
-------

The WTM counts only the transitions that a vector brings in. The shift test streams its vectors back to back, so each
window also carries the transitions of the vector that leaves the chains. The alternating vector has the largest WTM,
but the window after it is the worst, because the pseudo-random vector enters while the alternating one leaves and
three flops in four toggle. In the same way the zeros window costs more than the first pseudo-random one, because it
unloads it. At both levels, ranked by WTM the windows go 4, 5, 0, 3, and then 1, 2 and 6 alike, while their power goes
5, 4, 1, 6, 0, 3, 2, and 13 of the 18 pairs that the WTM tells apart are in the order of their power. The measured flop
activity ranks 20 of the 21 pairs of the partition as their power does (windows 1 and 6, within 1% of each other,
swap), and 18 of 21 at the top. The SRAMs add to that, since their enables follow whatever the chains happen to hold.

.. list-table:: Partition runs ranked by power, shift run 2026-12-24-shift-1.3 on the final layouts of commit df30a15, estimates
   :header-rows: 1

   * - Rank
     - Run
     - Normalized WTM of the vector loaded
     - Flop output transitions (per flop per us)
     - Power (mW)
   * - 1
     - Workload (150 MHz)
     -
     - 10.4
     - 32.39
   * - 2
     - Shift window 5, pseudo-random after alternating
     - 0.509
     - 18.9
     - 17.70
   * - 3
     - Shift window 4, alternating after zeros then ones
     - 1.000
     - 12.5
     - 15.00
   * - 4
     - Shift window 1, zeros after pseudo-random
     - 0
     - 6.3
     - 9.99
   * - 5
     - Shift window 6, flush after pseudo-random
     - 0
     - 6.3
     - 9.92
   * - 6
     - Shift window 0, pseudo-random
     - 0.498
     - 6.2
     - 8.69
   * - 7
     - Shift window 3, zeros then ones after ones
     - 0.001
     - 0.03
     - 8.16
   * - 8
     - Shift window 2, ones after zeros
     - 0
     - 0.02
     - 6.42

By flop activity the two worst shift windows exceed the workload, yet the workload draws 1.83 times the power of the
worst window at the partition and 1.96 times at the top (74.10 against 145.01 mW). In shift the clock tree and the
flops' clock pins run six times slower than in the workload, and every clock gate is held open, while the workload
keeps the echo FIFO SRAMs busy and its gates shut off idle registers. The WTM is therefore a fair ranking of shift
patterns against each other, but it does not tell whether a shift exceeds the workload. The workload's flop activity is
taken from the sign-off's own activity of every ``Q`` pin (``activity/activity.tcl`` in the partition's sign-off run).

Feed points
-----------

The sign-off feeds each rail at its ``[power] sources``, or over the level's supply pins where none are given. The top's
supply pins are the six taps a rail, so its feed is the chip's either way. The partition's pins are its TopMetal1 straps,
whole. In the chip the partition is fed only where the top's TopMetal2 straps cross them, at 330 points on ``VDD`` and
315 on ``VSS`` (a strap every 74.4 um across, a crossing every 60 um up). ``scripts/power_sources.py`` finds those points
in the DEFs of both levels and writes them as a ``[power]`` table and as a list for the drop maps:

.. code-block:: sh

   python3 scripts/power_sources.py build/layout/rxbf_partition/final.def --top build/layout/rxbf_top/final.def \
       --points build/power/partition_sources.txt --toml build/power/partition_sources.toml
   python3 scripts/power_sources.py build/layout/rxbf_top/final.def \
       --points build/power/top_sources.txt --toml build/power/top_sources.toml

The partition's sign-off configuration takes the crossings as its ``[power] sources``, pasted from the table that the
script writes. Widening the top's TopMetal2 straps from 5 to 10 um left the crossings' centres where they were, and the
script wrote the same 645 points for the final layouts.

Drop maps
---------

``scripts/ir_map.tcl`` runs in OpenROAD on a level's DEF. It replaces the supply pins by the feed points, loads every
instance with its power from a power table times ``SCALE`` (1.25 unless set), solves both rails, and writes
``NET.voltage.csv``, the 40 worst tiles of 20 um in ``NET.hotspots.txt``, the worst drop in ``ir.txt`` and a map of each
rail in ``NET.png``. ``ZOOM`` names regions to draw closer, as ``NAME X0 Y0 X1 Y1`` in um. At the top, ``BLOCK_MW`` gives
each partition instance its own run's power. The power tables are those of each layout's own sign-off run:

.. code-block:: sh

   QT_QPA_PLATFORM=offscreen LEVEL=rxbf_partition DEF=build/layout/rxbf_partition/final.def \
       SOURCES=build/power/partition_sources.txt POWER=build/signoff/rxbf_partition/power/instances.tsv \
       OUT=build/power/ir/partition_after IMAGE_WIDTH=480 ZOOM="band_a 0 740 240 900 band_b 140 430 380 560" \
       openroad -no_splash -exit scripts/ir_map.tcl
   QT_QPA_PLATFORM=offscreen LEVEL=rxbf_top DEF=build/layout/rxbf_top/final.def \
       SOURCES=build/power/top_sources.txt POWER=build/signoff/rxbf_top/power/instances.tsv BLOCK_MW=32.388 \
       OUT=build/power/ir/top_after IMAGE_WIDTH=640 openroad -no_splash -exit scripts/ir_map.tcl

Each run takes under a minute. Note that the session reads no Liberty. With Liberty loaded, the solver adds a power of
its own to every cell on top of the power that is set, which gave the partition 2.8 mV of drop with every cell set to 0
W. The maps in this guide were reduced to 64 colours with ``magick IN -colors 64 PNG8:OUT``. The workload is the greater
power at both levels, so every map is at 1.25 times the workload. Static drop is linear in the load, so each map equals
its sign-off run's drop times 1.25. On the release 1.4 layouts the maps agree with their sign-off runs times 1.25 to
within 0.1% on both rails of both levels (*Hot spots and fixes*).

Hot spots and fixes
-------------------

On the signed-off layouts of commit 7c9e3ff (rebuilt by the flow of commit 1685676, whose sign-off runs gave the same
figures), the partition dropped most at the west end of band A, where the channel bus registers and their port buffers
sit densely, and the ``VSS`` rails run 44.6 um from the west edge to their
first TopMetal1 strap. Everywhere in the bands the stack of four cuts a via layer from a Metal1 rail to TopMetal1, about
21 ohm, carried most of the drop. The east end of band A is the mirror case for ``VDD``, whose last strap lies 45 um
from the east edge, and it became the worst spot once the west end was mended. The top dropped most in the west column,
where the input aligner lies about 700 um from the nearest tap, and along the north strip. The current reaches both
along the TopMetal2 straps.

The fixes are built into the flow's stages:

.. list-table::
   :header-rows: 1

   * - Level
     - Fix
     - Stage and setting
     - Taken
   * - Partition
     - Eight cuts a via layer in the Metal1 to TopMetal1 stacks, 3.1 um of the 6 um strap
     - Grid, ``rail_via_columns_partition``
     - yes
   * - Partition
     - Rows at both ends of band A, 60 um wide, under placement blockages of 50% density, which the placement
       left empty (469 and 754 cells before, 1 and 0 after)
     - Placement, ``spread_end_width`` and ``spread_end_density``
     - yes
   * - Top
     - TopMetal2 straps of 10 um at the same 60 um pitch, which carry no signals
     - Grid, ``top_tm2_width``
     - yes
   * - Top
     - TopMetal1 straps of 6 um in the 8 um reserved tracks, and eight-cut rail stacks
     - Grid
     - no: global-route overflow rose from 5 to 30 gcells and setup slack at the route stage fell from 0.606 to
       0.220 ns, so both went back to 4 um and four cuts
   * - Partition
     - Metal5 straps over the bands
     - none
     - no, see below
   * - Both
     - Spreading of leaf clock buffers along the SRAM pin edges
     - none
     - no, see below

Metal5 straps would join the rails through their own stacks and carry the current sideways to the TopMetal1 straps.
The channel bus crosses band A and the running sum band B on Metal3 and Metal5, so a strap takes tracks that these
wires use. ``scripts/metal5_tracks.py`` counts the Metal5 tracks in each band that no signal wire uses across the whole
width, and those free within 120 um of the west edge:

.. list-table:: Free Metal5 tracks, from ``scripts/metal5_tracks.py`` on the final DEFs
   :header-rows: 1

   * - Band
     - Tracks
     - Free across the width, before and after
     - Free in the west 120 um, before and after
     - Metal5 length used, before and after
   * - A
     - 962
     - 48, 55
     - 588, 722
     - 29.9%, 27.1%
   * - B
     - 954
     - 117, 126
     - 812, 785
     - 15.7%, 15.4%

A strap of 2 um takes about six tracks, and only 55 tracks of band A are free across the whole width, so straps over the
width would push the channel bus off its tracks. The west strip, where the worst spot was, has room. The grid generator
does not join stripes that run parallel to the rails, though, and a core grid with Metal5 stripes stopped with PDN-0179
on a trial. With the cuts and the cleared band ends the partition's drop is under an eighth of its share, so the straps
were not built.

``scripts/clock_tiles.tcl`` counts the leaf clock buffers (those that drive register or SRAM clock pins) and the clock
gates in tiles of 40 um along each SRAM's pin edge, in a strip 40 um deep. They do not pile up there: the partition has
0.81 of them a tile on average and 3 at most before, 2 at most after, against 0.72 a tile over its whole area, and the
top 0.58 and 0.55 on average, 2 at most. Spreading them would change little, so no clock tree setting was added for
it.

.. list-table:: Before and after, 1.25 times the workload for the maps
   :header-rows: 1

   * - Figure
     - Before (commit 7c9e3ff)
     - After (commit 365a25d)
   * - Partition drop, sign-off at the workload, ``VDD`` / ``VSS`` (mV)
     - 0.976 / 1.350
     - 0.580 / 0.672
   * - Partition drop, map at 1.25 times, ``VDD`` / ``VSS`` (mV)
     - 1.220 / 1.688
     - 0.725 / 0.841
   * - Top drop, sign-off at the workload, ``VDD`` / ``VSS`` (mV)
     - 8.11 / 9.07
     - 5.95 / 6.10
   * - Top drop, map at 1.25 times, ``VDD`` / ``VSS`` (mV)
     - 10.05 / 11.21
     - 7.44 / 7.62
   * - Partition setup, ``func`` slow / fast, sign-off (ns)
     - 0.256 / 1.878
     - 0.342 / 1.937
   * - Partition setup, ``shift`` slow / fast (ns)
     - 33.590 / 35.212
     - 33.677 / 35.271
   * - Partition hold, both modes, slow / fast (ns)
     - 0.378 / 0.105
     - 0.306 / 0.103
   * - Top setup, ``func`` slow / fast (ns)
     - 0.570 / 2.591
     - 0.579 / 2.405
   * - Top setup, ``shift`` slow / fast (ns)
     - 8.107 / 9.149
     - 8.449 / 9.255
   * - Top hold, both modes, slow / fast (ns)
     - 0.335 / 0.117
     - 0.354 / 0.127
   * - Flat setup / hold, worst of both modes and corners (ns)
     - 0.152 / 0.091
     - 0.203 / 0.089
   * - Core register skew, flat, slow / fast (ns)
     - 0.505 / 0.231
     - 0.516 / 0.207
   * - SRAM leads, flat, slow (ns)
     - 0.317 to 0.548
     - 0.378 to 0.560
   * - Worst ``clk`` to ``axi_aclk`` pair, flat, slow / fast (ns)
     - -0.174 / 0.158
     - -0.197 / 0.033
   * - Global-route overflow, partition / top (gcells)
     - 13 / 13
     - 20 / 15
   * - Router violations, partition / top
     - 0 / 0
     - 0 / 0
   * - Wire length, partition / top (um)
     - 1,760,049 / 1,435,762
     - 1,764,753 / 1,446,651

The flat figures of both columns come from this commit's flat scripts, which scale the extracted capacitance to each
corner as the sign-off does (*Proustite-RXBF timing*, section *Timer correlation*), so the before column differs from
the figures recorded with the signed-off layouts (0.303 ns setup, 0.120 ns hold). The sign-off runs of the before
column are 2026-12-23-partition-signoff-b37bb14 and 2026-12-23-top-signoff-7c9e3ff, repeated on the rebuilt layouts
with the same figures. No fix cost timing, skew beyond its limit, or router violations. The partition's global-route
overflow rose by 7 gcells, far below the stage's limit of 100.

.. list-table:: Worst drop at each hot spot, maps at 1.25 times the workload, ``VDD`` / ``VSS`` (mV)
   :header-rows: 1

   * - Level
     - Hot spot
     - Before (7c9e3ff)
     - After (365a25d)
     - Release 1.0 (4103ec5)
     - Release 1.1 (00cd31d)
     - Release 1.4 (flow of 4413a36)
   * - Partition
     - Band A, west end (x below 60 um)
     - 1.220 / 1.688
     - no cells
     - no cells
     - no cells
     - no cells
   * - Partition
     - Band A, east end (x above 1035.84 um)
     - 1.027 / 0.799
     - no cells
     - no cells
     - no cells
     - no cells
   * - Partition
     - Band A, rows along SRAM 1's pins (y = 762.7 to 802.7 um)
     - 1.173 / 1.144
     - 0.708 / 0.617
     - 0.707 / 0.617
     - 0.707 / 0.617
     - 0.665 / 0.562
   * - Partition
     - Band B, rows along SRAM 2's pins (y = 483.2 to 523.2 um)
     - 0.889 / 1.154
     - 0.529 / 0.506
     - 0.519 / 0.505
     - 0.519 / 0.505
     - 0.493 / 0.601
   * - Partition
     - Band B, rows along SRAM 3's pins (y = 122.6 to 162.6 um)
     - 0.995 / 0.877
     - 0.475 / 0.390
     - 0.473 / 0.389
     - 0.473 / 0.389
     - 0.439 / 0.391
   * - Top
     - West column (x below 69.12 um)
     - 10.05 / 11.21
     - 7.44 / 7.62
     - 7.86 / 7.68
     - 7.10 / 7.20
     - 8.17 / 6.53
   * - Top
     - North strip (y above 1296.5 um)
     - 9.20 / 9.74
     - 6.46 / 6.84
     - 6.26 / 6.09
     - 6.13 / 6.11
     - 5.54 / 5.68

.. figure:: images/ir_partition_before.png

   Partition, ``VSS`` drop at 1.25 times the workload, before (worst 1.688 mV).

.. figure:: images/ir_partition_after.png

   Partition, ``VSS`` drop at 1.25 times the workload, after, on the release 1.4 layout with the power of run
   2026-12-25-partition-signoff-1.4 (worst 0.785 mV, ``VDD`` 0.794 mV).

.. figure:: images/ir_band_a_before.png

   West end of band A along SRAM 1's pins, x = 0 to 240 um, y = 740 to 900 um, ``VSS``, before.

.. figure:: images/ir_band_a_after.png

   The same region after, from the same release 1.4 map, which has its worst ``VSS`` drop here. The rows within 60 um of
   the edge hold no cells.

.. figure:: images/ir_band_b_before.png

   Band B along SRAM 2's pins, x = 140 to 380 um, y = 430 to 560 um, ``VSS``, before.

.. figure:: images/ir_band_b_after.png

   The same region after, from the same release 1.4 map.

.. figure:: images/ir_top_before.png

   Top, ``VSS`` drop at 1.25 times the workload, before (worst 11.21 mV). The partitions are drawn as blocks.

.. figure:: images/ir_top_after.png

   Top, ``VSS`` drop at 1.25 times the workload, after, on the release 1.4 layouts with the power of run
   2026-12-25-top-signoff-1.4 and 32.388 mW for each partition (worst 6.53 mV, ``VDD`` 8.17 mV).

Each map has its own colour scale, from zero to its worst drop. The before maps and column come from the sign-off runs
2026-12-23-partition-signoff-b37bb14 and 2026-12-23-top-signoff-7c9e3ff. The after column comes from the runs
2026-12-23-partition-signoff-365a25d and 2026-12-23-top-signoff-365a25d, whose maps are no longer shown. The release 1.0
column comes from maps of the release layouts with the power of the runs 2026-12-24-partition-signoff-4103ec5 and
2026-12-24-top-signoff-4103ec5 (``OUT=build/power/ir/LEVEL_release`` in the commands above, ``BLOCK_MW=38.864``), whose
worst drops are 0.725 / 0.843 mV (partition) and 7.86 / 7.68 mV (top). The release 1.1 column comes from the same
commands on the release 1.1 layouts with the power of the runs 2026-12-24-partition-signoff-00cd31d and
2026-12-24-top-signoff-00cd31d (``OUT=build/power/ir/top_release11``). The partition is the same layout at the same
power, so its column repeats release 1.0's, and the top's worst drops are 7.10 / 7.20 mV. Their pictures are not drawn
here. The feed points of both releases are the same 645.

The after maps and the release 1.4 column come from the commands in *Drop maps* on the release 1.4 final layouts, built
by the flow of commit 4413a36. The partition's final DEF is byte for byte that of release 1.3. The power tables are
those of the sign-off runs 2026-12-25-partition-signoff-1.4 (32.388 mW) and 2026-12-25-top-signoff-1.4 (144.73 mW, with
``BLOCK_MW=32.388``). ``scripts/power_sources.py`` wrote the same 645 feed points of the partition and the same six taps
a rail of the top from the release 1.4 DEFs. Like the sign-off, the maps rest on the typical corner without glitches, so
they are estimates.

.. list-table:: Release 1.4 maps against the sign-off, ``VDD`` / ``VSS`` (mV)
   :header-rows: 1

   * - Level
     - Sign-off at the workload
     - Sign-off times 1.25
     - Map at 1.25 times the workload
     - Worst rail at 1.25 times against its share
   * - Partition (2026-12-25-partition-signoff-1.4)
     - 0.635 / 0.628
     - 0.794 / 0.785
     - 0.794 / 0.785
     - 0.066% of 0.6%
   * - Top (2026-12-25-top-signoff-1.4)
     - 6.53 / 5.22
     - 8.17 / 6.53
     - 8.17 / 6.53
     - 0.681% of 1.4%

The partition's worst drop lies in band A, 80 to 140 um from the west edge, among the channel bus registers
(``chan_stage.chan_out_data``) just north of the rows along SRAM 1's pins. The top's worst ``VDD`` drop is confined to
one row of the west column at y = 948.78 um, whose rail also feeds the clock tree buffer ``clkbuf_7_0_0_clk``
(``sg13g2_buf_16``, 0.041 mW at the workload). That row drops 8.17 mV at 1.25 times, while no other pin of the top drops
more than 6.62 mV on ``VDD``. Its rail reaches the grid through one via stack, as every rail of the west column does.

Drop across the hierarchy
-------------------------

A partition cell sees the top's drop to its partition plus the partition's own. ``scripts/hierarchy_drop.py`` reads both
levels' sign-off runs and adds the top's worst drop to the partition's worst, which bounds any cell of any partition,
and judges the sum at 1.25 times against 2% a rail (``make hierarchy-drop``). It also gives the top's drop at the node
where its solver joins each partition. ``make hierarchy-drop`` does this at each speed grade, from the grade's own runs
(``build/signoff/LEVEL`` at 150 MHz, ``build/signoff/LEVEL-165`` at 165 MHz), so each sum is judged at 1.25 times the
grade's own workload. The script refuses a run whose workload ran ``clk`` at another period than the grade's, as its
power check reports it. It also refuses a top run whose power check counts no partition run, because its drop then
leaves out the partitions' current, and one that counts another power than the given partition run's. The top counts a
partition run only where that run passed whole, so run the partition's sign-off in full before the top's.

.. list-table:: Drop across the hierarchy, sign-off runs 2026-12-24-partition-signoff-00cd31d and 2026-12-24-top-signoff-00cd31d (mV)
   :header-rows: 1

   * - Rail
     - Top, at the workload
     - Partition, at the workload
     - Sum at the workload
     - Sum at 1.25 times
     - Limit at 1.25 times
   * - ``VDD``
     - 5.68
     - 0.58
     - 6.26
     - 7.83 (0.652%)
     - 24 (2%)
   * - ``VSS``
     - 5.76
     - 0.68
     - 6.44
     - 8.04 (0.670%)
     - 24 (2%)

At the nodes of the partitions the top drops 4.36 mV (``VDD``) and 4.39 mV (``VSS``) at the workload, so a partition
cell sees at most 6.18 and 6.34 mV at 1.25 times. Because static drop is linear in the load, the figures at 1.25 times
are exact for the same model. That model has its own limits: the power is the typical corner's and leaves out glitches,
and at the top each partition is one load of its own run's power, which the top's solver joins at one node. The
layouts of release 1.0 (commit 4103ec5) gave 0.716% and 0.711%, those of commit 365a25d 0.680% and 0.705%, and those
of commit 7c9e3ff 0.946% and 1.085% at 1.25 times.

Checks that must fail
---------------------

Each script refuses a bad input with a non-zero exit. ``tests/cases/power/`` holds one bad input for each, with a
short script that passes only when the check fails with its message (``make check-power``), and
``tests/cases/hierarchy_drop/`` does the same for the hierarchy (``make check-hierarchy-drop``):

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Message
   * - ``missing_vcd``
     - A VCD that was never written
     - ``no activity: tests/cases/power/missing_vcd/shift.vcd cannot be read``
   * - ``bad_report``
     - A power report cut short
     - ``power_summary: .../power.json: not a power report``
   * - ``bad_sources``
     - A feed point without its y
     - ``'VDD TopMetal1 1050.900' is not NET LAYER X Y``
   * - ``no_straps``
     - A top DEF without TopMetal2 straps
     - ``power_sources: no level TopMetal2 straps on VDD``
   * - ``no_flop_activity``
     - A sign-off activity file without one flop output
     - ``power_summary: .../activity.tcl: no activity for 1 of 2 flop outputs``
   * - ``shift_inputs``
     - A top ``final.odb`` rewritten after the shift power run took its copy (the run on the unchanged stand-in
       layout must pass first)
     - ``inputs: rxbf_top/final.odb changed during the run``
   * - ``hierarchy_drop``
     - A top run that drops 21 mV on ``VSS``, at each grade; a 165 MHz pair whose top run took the 150 MHz workload; a
       top run that counts no partition power, and one that counts another partition run's
     - ``FAIL  150 MHz VSS: top's worst 21.000 mV ...`` (and at 165 MHz), ``... the workload runs clk at 6.666 ns, not
       the grade's 6.060 ns``, ``... counts no partition run's power ...``, ``... counts each partition with 36.17 mW,
       but rxbf_partition gives 32.39 mW``

``shift_power.tcl`` also stops when the VCD leaves any flop output of the level without activity, and ``ir_map.tcl``
when the power table names instances that the layout lacks, with more than 0.1% of the power.

What is not covered
-------------------

- The drop is static. Dynamic drop, decoupling and the supply's own resistance outside the taps are not analysed.
- Current density is not judged. The sign-off writes each segment's current in ``ir/NET.current.csv``.
- Shift power is taken without cell delays, so glitches are not counted, as in the workload. The capture cycle is not
  simulated. The shift runs and the sign-off's workload use the same final netlist.
- Only the typical corner is analysed.
- The Metal5 straps over the bands were not built, and no clock tree setting spreads clock buffers (see above).
