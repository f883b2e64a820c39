Proustite-RXBF floorplan
========================

Proustite-RXBF is laid out on two levels. The partition ``rxbf_partition`` is hardened once and placed four times in a
row, partition 0 at the west end and partition 3 at the east end, in beat order. The top ``rxbf_top`` holds the
partitions, the four table SRAMs and its own logic. The channel bus and the running sum enter each partition on its west
edge and leave on its east edge at the same heights, so they cross each channel between partitions in straight wires.

This guide gives the outline of both levels and how it follows from the synthesized areas, the placement of the macros
and pins, the power grid, and the stages that build the layout.

Outline
-------

The outline is sized from the synthesized netlists of both levels. Each flop is counted at the size of its scan twin,
because the flops are swapped for scan flops right after the floorplan. The partition area is its cells and SRAMs at 62%
utilization, and the top's own area (the die less the four partitions) is its cells and table SRAMs at 64%.

.. list-table:: Areas from synthesis
   :header-rows: 1

   * - Figure
     - Partition
     - Top (own)
   * - Cells, as synthesized (um2)
     - 436,447
     - 
   * - Cells, flops at scan size (um2)
     - 501,417
     - 130,247
   * - Cell count
     - 27,542
     - 5,087
   * - SRAMs (um2)
     - 372,722
     - 285,338
   * - Area at the starting utilization (um2)
     - 1,409,901 (62%)
     - 649,351 (64%)

The die must be three times as wide as it is tall. At these areas it would be 6.29 mm2, that is 4343.6 um by 1447.9 um.
Such a die cannot hold the four partitions in a row. With the least north strip (below) the partitions would be
1275.1 um tall and 1105.7 um wide, and the row would need 4579.2 um of width. The die is therefore the smallest 3:1 die
that holds the partitions at 62%, the least north strip and the least columns. You find its partition width from

.. math::

   4 w^2 + (K - 3L)\,w - 3A_p = 0

where :math:`A_p` is the partition area, :math:`K` the width taken by the margins, columns and channels, and :math:`L`
the height taken by the margins and the north strip. The partition width is then rounded so that a partition and its
channel hold a whole number of power grid pitches (14 pitches of 78.24 um), and the heights are rounded to whole rows.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4468.32 x 1489.32 um, 6.655 mm2, aspect 3.000
   * - Partition
     - 1075.20 x 1311.66 um, 1.410 mm2, 62.0% utilization
   * - Top's own area
     - 1.014 mm2, 41.0% utilization
   * - Core margin of the top
     - 7.68 um west and east, 7.56 um north and south
   * - Channels between partitions
     - 20.16 um
   * - West and east columns
     - 45.60 um and 46.08 um
   * - North strip
     - 162.54 um, of which 27.62 um is the logic band along the north edge

The outline fits within 7 mm2 with both levels at or under their starting utilization. The top, however, cannot reach
64% at a 3:1 aspect, because its own area comes to 1.01 mm2 where its cells and SRAMs need only 0.65 mm2. Its targets
were not relaxed, and the spare area is in the north strip and the columns.

The least north strip is the gap of 4.80 um above the partitions, a table SRAM (118.78 um), its pin keep-out of 11.34 um
and a logic band of 22.68 um (six rows). The least column is 40.32 um. The input aligner needs 37.9 um of the west
column at 64%, and the output stage 5.2 um of the east column.

Partition
---------

The four echo FIFO SRAMs are stacked on the west side of the partition, each with its pins towards a logic band. Rows
are cut around every SRAM, 4.80 um on its sides and 11.34 um on its pin side.

.. list-table:: Partition stack, north to south
   :header-rows: 1

   * - Element
     - y (um)
     - Orientation
     - Contents
   * - SRAM 0
     - 1189.10 to 1307.88
     - R0, pins south
     - 
   * - Band A
     - 774.03 to 1189.10
     - 
     - Channel bus stage, lanes 0 and 1, FIFO control 0 and 1
   * - SRAM 1
     - 655.25 to 774.03
     - MX, pins north
     - 
   * - SRAM 2
     - 534.58 to 653.36
     - R0, pins south
     - Back to back with SRAM 1, 1.89 um apart
   * - Band B
     - 122.56 to 534.58
     - 
     - Lanes 2 and 3, FIFO control 2 and 3, cascade
   * - SRAM 3
     - 3.78 to 122.56
     - MX, pins north
     - 

The SRAMs lie from x = 1.92 um to 786.40 um. The column east of them, from x = 791.20 um to the east edge, holds the
delay accumulators and the coefficient decode and joins the two bands. Metal5 over the SRAMs is blocked for signals and
left to their power straps, so the channel bus and the running sum cross the partition inside the bands.

The placer keeps the lanes near their SRAMs without fences. Regions were tried first, but the placer closes a region to
all other cells, so the unassigned logic found no room. After placement the stage reports how much of each group lies in
its planned area (68.6% of band A's group, 94.6% of band B's and 82.8% of the column's).

.. list-table:: Partition pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``chan_in_*`` (230 bits)
     - west
     - Metal3
     - Spread over band A, 15 um clear of its ends
   * - ``chan_out_*``
     - east
     - Metal3
     - At the height of the ``chan_in_*`` bit of the same name
   * - ``sum_in_*`` (29 bits)
     - west
     - Metal3
     - Spread over band B, 15 um clear of its ends
   * - ``sum_out_*``
     - east
     - Metal3
     - At the height of the ``sum_in_*`` bit of the same name
   * - ``clk``
     - north
     - Metal2
     - Middle of the north pin range
   * - All other ports
     - north
     - Metal2, Metal4
     - East of the SRAM stack, from x = 806.20 um to 1060.20 um

Top
---

The partitions sit on the south edge of the core, unturned. Above each one a table SRAM is placed at the west end of the
partition, within the width of its SRAM stack, with its pins north towards the logic band. The partitions' north pins
east of the stack therefore face open rows of the north strip.

.. list-table:: Top macros
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
     - Orientation
   * - Partitions 0 to 3
     - 53.28, 1148.64, 2244.00, 3339.36
     - 7.56
     - R0
   * - Apodization bank 0, delay bank 0, delay bank 1, apodization bank 1
     - 55.20, 1150.56, 2245.92, 3341.28
     - 1324.02
     - MX

The ``adc_*`` pins are on the west edge beside the input aligner, the ``beam_*`` pins on the east edge beside the output
stage, and all other ports on the north edge. ``clk`` enters at the middle of the north edge. The channels carry no
rows, because the grid removes rows that no strap reaches, so they are left to routing.

Routing layers
--------------

Signals in the partition use Metal2 to Metal5, and the partition's supply pins are on TopMetal1. Signals at the top use
Metal2 to TopMetal1, and TopMetal2 carries only supply straps. Tracks on Metal1 to Metal5 are laid 0.48 um apart across
the rows and 0.42 um along them, on the cells' pin grid, and not on the platform's tracks.

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - Partition
     - Metal1
     - Rails of 0.44 um on the rows
   * - Partition
     - Metal5
     - Straps of 2.0 um at a 12.0 um pitch over each SRAM, crossing its Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - Partition
     - TopMetal1
     - Straps of 6.0 um at a 78.24 um pitch, VDD centred at 1/8 and VSS at 5/8 of each pitch, which are the supply pins
   * - Top
     - Metal1
     - Rails of 0.44 um on the rows
   * - Top
     - Metal5
     - Straps of 2.0 um at a 12.0 um pitch over each table SRAM
   * - Top
     - TopMetal1
     - Straps of 4.0 um at a 78.24 um pitch, VDD at 3/8 and VSS at 7/8 of each pitch from partition 0's west edge
   * - Top
     - TopMetal2
     - East-west straps of 5.0 um at a 60.0 um pitch, joined to the partitions' pins and the top's TopMetal1 straps

Each partition reserves a TopMetal1 track of 8.0 um for each rail at 3/8 and 7/8 of every pitch. The tracks take 10.4%
(VDD) and 9.7% (VSS) of the partition width, and they are the same in every copy, because a partition and its channel
span exactly 14 pitches. The top lays its own TopMetal1 straps in them. The partition's abstract obstructs TopMetal1 only
under the partition's own straps.

The block is fed at six points a rail. Each feed is a 10 um pin on TopMetal2, on the northmost and the southmost strap of
its net, at 1/6, 1/2 and 5/6 of the die width.

Stages
------

Each stage reads the database of the stage before it and writes its own database and a DEF of the same name into the
level's folder under ``build/layout``. Every stage sets its thread count from ``THREADS`` (4 if unset).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - Plan
     - ``flow/top/plan.tcl``
     - ``plan.tcl`` and ``plan.rpt``, with the outline of both levels
   * - Floorplan
     - ``flow/LEVEL/floorplan.tcl``
     - ``floorplan``, with the outline, rows, tracks, macros, keep-outs and pins
   * - Scan swap
     - ``flow/LEVEL/scan.tcl``
     - ``scan``, with every flop swapped for its scan twin (``SCE`` on ``scan_en``, ``SCD`` looped to ``Q`` until the chains are stitched)
   * - Grid
     - ``flow/LEVEL/grid.tcl``
     - ``grid``, with the power grid and supply pins
   * - Placement
     - ``flow/LEVEL/place.tcl``
     - ``place`` after timing-driven global placement, repair and detailed placement, and ``place_timing.rpt``
   * - Timing
     - ``flow/LEVEL/report.tcl``
     - ``place_timing.rpt`` again from the saved placement
   * - Views
     - ``flow/partition/abstract.tcl``
     - ``rxbf_partition.lef``, and with ``CORNER`` set, ``rxbf_partition_CORNER.lib``

The scan swap runs before the grid because the tool's own scan replacement crashes on IHP once the grid is built. The
partition's abstract and timing views come from its placed, unrouted database for now, and the top places against them.
Each timing view is written in a session of its own, from constraints without input drivers.

Timing is reported at the slow corner with the level's functional constraints, which carry the on-chip variation
derates. Cells behind the SRAM outputs are padded by two sites on each side to leave room for hold buffers, since the
SRAMs will be clocked early.

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` reads the placed DEF of each level and the layout settings, prints each item as PASS or FAIL
with its figure, and exits with 1 if any item fails. It checks the utilization of each level (the top's over its own
area), the keep-outs, the pin sides and heights, the orientation of every SRAM and partition, the routing layers and
supply pins, the reserved tracks, the channel widths, the die aspect and the die area. With no arguments it checks
``build/layout``. ``tests/cases/check_floorplan/expect_fail.sh`` runs it on a small broken partition and passes only if
the check fails.

Results at placement
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Worst slack (ns)
     - TNS (ns)
     - Worst path
     - Placement time
   * - Partition
     - 63.8%
     - 0.629
     - 0
     - ``delay_accum.run_line[13]`` to ``cascade.slot_sum[26]``
     - 6 s
   * - Top
     - 43.5% of its own area
     - 0.494
     - 0
     - ``u_sequencer.u_apod0.memory/A_DOUT[9]`` to ``u_sequencer.apod0_read[9]``
     - 4 s

Neither level breaks a slew, capacitance or fanout limit after placement. The whole flow, from the plan to the top's
timing report, takes about 15 s on four threads. Routing, the clock tree and the drop on the grid have not been run on
this floorplan yet.
