Proustite-RXBF power
====================

Proustite-RXBF runs from one 1.2 V supply, ``VDD`` and ``VSS``. The chip feeds the block at six taps a rail, on the
northmost and the southmost TopMetal2 strap of the rail at 1/6, 1/2 and 5/6 of the die width. From there the top's
TopMetal2 and TopMetal1 straps carry the current to the top's own rows, to its table SRAMs and to the TopMetal1 pins of
the four partitions, and each partition spreads it over its own grid (*Proustite-RXBF floorplan*, section *Power grid*).

The static drop is signed off at 1.25 times the greater of two powers: the power of the testbench's workload, which is
the design's power virus, and the power of shifting the scan chains. This guide defines both, gives their figures for
each level, ranks them, and shows where the drop is worst, before and after the grid fixes that are proposed for it.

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

Workload power
--------------

The workload is the testbench's ``+test=workload`` run: about 35,600 cycles of ``clk`` at 6.666 ns (237 us), with the
tables written over AXI4-Lite, then lines of samples from all 64 channels and 2,048 beam samples checked. The sign-off's
power check runs it on the final netlist of the level with extracted parasitics at the typical corner and averages over
the whole run. The partition is measured as ``dut.u_part0``, and at the top each of the four partitions counts with that
figure.

.. list-table:: Workload power, from ``signoff run signoff/LEVEL.toml --only power,ir --out build/signoff/LEVEL.power``
   :header-rows: 1

   * - Figure (mW)
     - Partition
     - Top
   * - Total
     - 38.91
     - 172.81
   * - Clock
     - 6.37
     - 5.97
   * - Sequential
     - 17.32
     - 9.33
   * - Combinational
     - 5.80
     - 1.21
   * - Macros
     - 9.42 (four echo FIFO SRAMs)
     - 156.30 (four partitions and four table SRAMs)
   * - Leakage
     - 0.008
     - 0.003

The top's own logic and table SRAMs take 17.18 mW of its total. As a cross-check, ``tools/shift_power.sh workload``
runs the same test on the top's routed netlist around the partitions' RTL and reports the top's own power in the
layout tool: 14.03 mW, 18% less than the sign-off's figure. Glitches are not counted, since the activity comes from
a run without cell delays.

Shift power
-----------

In shift mode ``test_mode`` and ``scan_en`` are held at 1 and every clock runs at 25 MHz (40 ns), so every scan flop
shifts on every edge (*Proustite-RXBF test*, section *Shift mode*). The patterns are those of the shift test,
``tests/scan/patterns.py``: each chain gets six vectors of its own length, a pseudo-random vector, all zeros, all ones, a
run of zeros then ones, an alternating vector and a second pseudo-random vector, shifted back to back and followed by
zeros until the last vector has come out.

``tools/shift_power.sh`` writes the stitched netlist of each level from its layout, shifts the patterns through every
chain at once in ``tests/scan/scan_shift_tb.sv``, and dumps one VCD for each vector of the longest chain (1,123 cycles)
and one for the flush behind them. ``scripts/power_dump.sv`` does the dumping beside the bench. Each window is then
reported by ``scripts/shift_power.tcl`` in the layout tool, with the level's shift-mode constraints, the typical corner
and extracted parasitics. At the top, the top's own netlist and each of the four partitions are reported from the same
VCD, and the partitions' Liberty power is replaced by their own reports. ``scripts/power_summary.py`` adds the runs of
each window and ranks the windows.

.. code-block:: sh

   tools/shift_power.sh partition
   tools/shift_power.sh top

Both take the routed layouts (``PARTITION_STAGE`` and ``TOP_STAGE``, ``route`` unless set) and write under
``build/power/shift/LEVEL/``. The partition's run takes about 4 minutes and the top's about 30.

The weighted transition metric (WTM) of *Reduction of Testing Power with Pulsed Scan Flip-flop for Scan Based Testing*,
section V, weights each transition of a vector by the number of flops it passes while the vector is loaded. Its
normalized form is the WTM over its largest value, and for a vector loaded into quiet flops it equals twice the share of
flops that toggle in a cycle (*Proustite-RXBF test*, section *Weighted transition metric*). The table gives the WTM of the
vector that the partition chains load in each window, and the measured share of flop outputs that toggle in a cycle.

.. list-table:: Partition shift power by window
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
     - 2.29
     - 4.46
     - 1.44
     - 0.51
     - 8.70
   * - 1
     - zeros
     - 0
     - 0.251
     - 2.29
     - 4.56
     - 1.60
     - 2.01
     - 10.40
   * - 2
     - ones
     - 0
     - 0.001
     - 2.28
     - 2.38
     - 0.01
     - 1.21
     - 5.89
   * - 3
     - zeros then ones
     - 0.001
     - 0.001
     - 2.28
     - 2.37
     - 0.02
     - 3.93
     - 8.61
   * - 4
     - alternating
     - 1.000
     - 0.500
     - 2.29
     - 6.67
     - 2.60
     - 3.60
     - 15.20
   * - 5
     - pseudo-random
     - 0.509
     - 0.755
     - 2.29
     - 8.78
     - 3.89
     - 3.01
     - 18.00
   * - 6
     - flush (zeros)
     - 0
     - 0.251
     - 2.29
     - 4.56
     - 1.58
     - 1.87
     - 10.30

At the top, the windows follow the partition chains, which are the longest. The top's own chains (460, 92 and 146
flops) load all six vectors within the first 2,760 cycles and shift zeros after that, so the top's own power is largest
in windows 0 to 2.

.. list-table:: Top shift power by window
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
     - 35.62
     - 4.45
     - 40.07
   * - 1
     - zeros
     - 0
     - 0.243
     - 42.20
     - 5.76
     - 47.96
   * - 2
     - ones
     - 0
     - 0.033
     - 23.94
     - 6.70
     - 30.64
   * - 3
     - zeros then ones
     - 0.001
     - 0.001
     - 34.44
     - 2.11
     - 36.55
   * - 4
     - alternating
     - 1.000
     - 0.459
     - 61.40
     - 2.28
     - 63.68
   * - 5
     - pseudo-random
     - 0.507
     - 0.691
     - 73.00
     - 2.49
     - 75.49
   * - 6
     - flush (zeros)
     - 0
     - 0.230
     - 41.80
     - 2.26
     - 44.06

.. list-table:: Shift power against workload power
   :header-rows: 1

   * - Level
     - Workload (mW)
     - Shift, average over the run (mW)
     - Shift, worst window (mW)
     - Worst shift over workload
   * - Partition
     - 38.91
     - 11.01
     - 18.00 (window 5)
     - 0.463
   * - Top
     - 172.81
     - 48.35
     - 75.49 (window 5)
     - 0.437

The worst window of 1,123 cycles (44.9 us) is long enough to count as a static load, so it is the shift figure that is
compared with the workload. It is less than half of the workload at both levels, and the drop is signed off at 1.25 times
the workload power.

Ranking
-------

The WTM counts only the transitions that a vector brings in. The shift test streams its vectors back to back, so each
window also carries the transitions of the vector that leaves the chains. The alternating vector has the largest WTM,
but the window after it is the worst, because the pseudo-random vector enters while the alternating one leaves and
three flops in four toggle. In the same way the zeros window costs more than the first pseudo-random one, because it
unloads it. The flop activity that was measured ranks the windows as their power does, but for two windows within 1%
of each other. The SRAMs add to that, since their enables follow whatever the chains happen to hold.

.. list-table:: Partition runs ranked by power
   :header-rows: 1

   * - Rank
     - Run
     - Normalized WTM of the vector loaded
     - Flop output transitions (per flop per us)
     - Power (mW)
   * - 1
     - Workload (150 MHz)
     -
     - 10.6
     - 38.91
   * - 2
     - Shift window 5, pseudo-random after alternating
     - 0.509
     - 18.9
     - 18.00
   * - 3
     - Shift window 4, alternating
     - 1.000
     - 12.5
     - 15.20
   * - 4
     - Shift window 1, zeros
     - 0
     - 6.3
     - 10.40
   * - 5
     - Shift window 6, flush
     - 0
     - 6.3
     - 10.30
   * - 6
     - Shift window 0, pseudo-random
     - 0.498
     - 6.2
     - 8.70
   * - 7
     - Shift window 3, zeros then ones
     - 0.001
     - 0.03
     - 8.61
   * - 8
     - Shift window 2, ones
     - 0
     - 0.02
     - 5.89

By flop activity the two worst shift windows exceed the workload, yet their power is less than half of it. The clock
tree and the flops' clock pins, which run six times slower in shift, take most of the power, and the workload keeps the
echo FIFO SRAMs busy. The WTM is therefore a fair ranking of shift patterns against each other, but it does not tell
whether a shift exceeds the workload. The workload's flop activity is taken from the sign-off's own activity of every
``Q`` pin (``build/signoff/rxbf_partition.power/activity/activity.tcl``).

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

The partition's drop hardly depends on the choice, because its TopMetal1 straps drop little between crossings: the
sign-off gave 1.329 mV fed over the whole pins and 1.336 mV fed at the crossings, from the same database.
The partition's sign-off configuration now takes the crossings as its ``[power] sources``, pasted from the table that
the script writes; on the layout of commit b37bb14 its whole run gives 1.351 mV (0.113%) at the workload. The top's
whole run on the layout of commit 7c9e3ff gives 9.067 mV (0.756%), fed at its six taps a rail.

Drop maps
---------

``scripts/ir_map.tcl`` runs in OpenROAD on a level's DEF. It replaces the supply pins by the feed points, loads every
instance with its power from a power table times ``SCALE`` (1.25 unless set), solves both rails, and writes
``NET.voltage.csv``, the 40 worst tiles of 20 um in ``NET.hotspots.txt``, the worst drop in ``ir.txt`` and a map of each
rail in ``NET.png``. ``ZOOM`` names regions to draw closer, as ``NAME X0 Y0 X1 Y1`` in um. At the top, ``BLOCK_MW`` gives
each partition instance its own run's power. The power tables are those of the sign-off's power check:

.. code-block:: sh

   QT_QPA_PLATFORM=offscreen LEVEL=rxbf_partition DEF=build/layout/rxbf_partition/final.def \
       SOURCES=build/power/partition_sources.txt POWER=build/signoff/rxbf_partition.power/power/instances.tsv \
       OUT=build/power/ir/partition_before IMAGE_WIDTH=480 ZOOM="band_a 0 740 240 900 band_b 140 430 380 560" \
       openroad -no_splash -exit scripts/ir_map.tcl
   QT_QPA_PLATFORM=offscreen LEVEL=rxbf_top DEF=build/layout/rxbf_top/final.def \
       SOURCES=build/power/top_sources.txt POWER=build/signoff/rxbf_top.power/power/instances.tsv BLOCK_MW=38.908 \
       OUT=build/power/ir/top_before IMAGE_WIDTH=640 openroad -no_splash -exit scripts/ir_map.tcl

Each run takes under a minute. Note that the session reads no Liberty. With Liberty loaded, the solver adds a power of
its own to every cell on top of the power that is set, which gave the partition 2.8 mV of drop with every cell set to
0 W. The maps in this guide were reduced to 64 colours with ``convert IN -colors 64 PNG8:OUT``.

.. list-table:: Drop by rail
   :header-rows: 1

   * - Level
     - Rail
     - Sign-off, at the workload's power
     - Map, at 1.25 times the workload's power
     - Limit at 1.25 times
   * - Partition
     - ``VDD``
     - 1.10 mV
     - 1.371 mV (0.114%)
     - 7.2 mV (0.6%)
   * - Partition
     - ``VSS``
     - 1.33 mV (0.111%)
     - 1.670 mV (0.139%)
     - 7.2 mV (0.6%)
   * - Top
     - ``VDD``
     - 8.34 mV (0.695%)
     - 10.34 mV (0.862%)
     - 16.8 mV (1.4%)
   * - Top
     - ``VSS``
     - 8.30 mV
     - 10.25 mV (0.854%)
     - 16.8 mV (1.4%)

The sign-off figures are those of ``build/signoff/LEVEL.power``, where the partition is fed over its whole pins until
its configuration names the crossings. The sign-off reports the worse rail as ``ir_drop_pct`` (0.111% of 0.48% for the partition, 0.695% of 1.12% for the top).
The partition's maps are the sign-off times 1.25 when both are fed at the crossings. The top's agree with it to within
1%, where the sign-off feeds over the 10 um tap pins and the map over 6 um squares. At 1.25 times the workload, the top
drops up to 8.5 mV to the partitions' pins, so the worst cell of a partition sees about 10.2 mV in all, 0.85% of the
supply against the 2% budget.

Hot spots and fixes
-------------------

In the partition, the drop is worst on the rows next to the SRAM pin edges: along SRAM 1 at the south edge of band A
and along SRAM 2 and SRAM 3 at the two edges of band B. The worst spot is the west end of band A (x < 60 um,
y = 774 to 800 um). There the channel bus stage registers and their leaf clock buffers sit at 280 uW per 40 um tile,
6.4 times the partition's mean, and the ``VSS`` rails run 44.6 um from the west edge to the first ``VSS`` TopMetal1
strap with no other way out. Every rail reaches its TopMetal1 strap through a stack of four cuts a via layer, about
21 ohm from Metal1 to TopMetal1, and that stack carries most of the drop everywhere in the bands. Only 4 of the 1,035
clock buffers lie in the hot region (x < 80 um, y = 770 to 810 um), so spreading the clock buffers alone would change
little.

At the top, the drop is worst in the west column, where the input aligner sits 700 um from the nearest tap (x = 763.6 um),
and along the north strip. The current reaches it along the 5 um TopMetal2 straps.

The fixes below are for the flow's grid and placement settings. Their effect was estimated with
``scripts/ir_trial.py``, which applies a fix to a copy of the DEF (more cuts in named vias, wider stripes, cells of a box
moved east) for a map alone. Such a copy is never placed, routed or timed.

.. list-table:: Proposed fixes and their estimated effect, at 1.25 times the workload
   :header-rows: 1

   * - Level
     - Fix
     - ``VDD`` worst (mV)
     - ``VSS`` worst (mV)
   * - Partition
     - None (final layout)
     - 1.371
     - 1.670
   * - Partition
     - Eight cuts a via layer in the Metal1 to TopMetal1 stacks (``rail_via_columns`` 4 to 8), which take 3.1 um of the
       6 um strap
     - 0.793
     - 1.130
   * - Partition
     - The same, and the cells of band A within 58 um of the west edge spread over twice that width
     - 0.691
     - 0.837
   * - Top
     - None (final layout)
     - 10.34
     - 10.25
   * - Top
     - TopMetal2 straps of 10 um at the same 60 um pitch, and the top's TopMetal1 straps of 6 um in the 8 um reserved
       tracks
     - 7.76
     - 7.59

The trials were made with these commands, and mapped as above with the copy as ``DEF``:

.. code-block:: sh

   python3 scripts/ir_trial.py build/layout/rxbf_partition/final.def build/power/trial/partition_after.def \
       --via-columns 'via[1-4]_[2-5]_6000_440_1_4_410_410' 8 --spread 1.92 60 774 1166 2
   python3 scripts/ir_trial.py build/layout/rxbf_top/final.def build/power/trial/top_after.def \
       --stripe-width TopMetal2 5 10 --stripe-width TopMetal1 4 6

Spreading the west end of band A can be done with a partial placement blockage of 50% over x < 60 um between
y = 774 um and 1166 um, or with padding on the channel bus stage registers. Both levels pass with room to spare, so the
fixes are worth taking only where they cost no routing or timing. The wider via stacks close more of Metal2 and Metal4
under each strap, which the flow narrowed for the router, and the spread moves the channel bus registers away from
their pins. The flow must show that slack and clock skew hold after either change.

.. figure:: images/ir_partition_before.png

   Partition, ``VSS`` drop at 1.25 times the workload, final layout (worst 1.670 mV).

.. figure:: images/ir_partition_after.png

   Partition, ``VSS`` drop with eight cuts a via layer and the west end of band A spread (estimate, worst 0.837 mV).

.. figure:: images/ir_band_a_before.png

   West end of band A along SRAM 1's pins, x = 0 to 240 um, y = 740 to 900 um, final layout.

.. figure:: images/ir_band_a_after.png

   The same region with both partition fixes (estimate).

.. figure:: images/ir_band_b_before.png

   Band B along SRAM 2's pins, x = 140 to 380 um, y = 430 to 560 um, final layout.

.. figure:: images/ir_band_b_after.png

   The same region with both partition fixes (estimate).

.. figure:: images/ir_top_before.png

   Top, ``VDD`` drop at 1.25 times the workload, final layout (worst 10.34 mV). The partitions are drawn as blocks.

.. figure:: images/ir_top_after.png

   Top, ``VDD`` drop with TopMetal2 straps of 10 um and TopMetal1 straps of 6 um (estimate, worst 7.76 mV).

Checks that must fail
---------------------

Each script refuses a bad input with a non-zero exit. ``tests/cases/power/`` holds one bad input for each, with a
one-line script that passes only when the check fails:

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

``shift_power.tcl`` also stops when the VCD leaves any flop output of the level without activity, and ``ir_map.tcl``
when the power table names instances that the layout lacks, with more than 0.1% of the power.

What is not covered
-------------------

- The drop is static. Dynamic drop, decoupling and the supply's own resistance outside the taps are not analysed.
- Current density is not judged. The sign-off writes each segment's current in ``ir/NET.current.csv``.
- The after maps are estimates on copies of the DEF. No fix has been applied by the flow, so their slack, skew and
  routing are unknown.
- Shift power is taken without cell delays, so glitches are not counted, as in the workload. The capture cycle is not
  simulated.
- Only the typical corner is analysed.
