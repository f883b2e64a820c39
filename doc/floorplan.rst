Proustite-RXBF floorplan
========================

Proustite-RXBF is laid out on two levels. The partition ``rxbf_partition`` is hardened once and placed four times in a
row, partition 0 at the west end and partition 3 at the east end, in beat order. The top ``rxbf_top`` holds the
partitions, the four table SRAMs and its own logic. The channel bus and the running sum enter each partition on its west
edge and leave on its east edge at the same heights, so they cross each channel between partitions in straight wires.

This guide gives the outline of both levels and how it follows from the synthesized areas, the placement of the macros
and pins, the power grid, the clock trees, the routing, and the stages that build the layout.

Outline
-------

The outline is sized from the synthesized netlists of both levels. Each flop is counted at the size of its scan twin,
because the flops are swapped for scan flops right after the floorplan. The partition area is its cells and SRAMs at 62%
utilization, and the top's own area (the die less the four partitions) is its cells and table SRAMs at 64%.

From release 1.3 on, the outline, the TopMetal1 grid pitch and the west column are held at release 1.2's values
(``plan_frozen_outline`` in the floorplan settings), and every signal pin of both levels is placed where release 1.2
has it (``flow/pins``, written from that release's final DEFs by ``scripts/release_pins.py``), because the chip's
floorplan takes them as fixed. The clock gates of release 1.3 took 20,900 um2 out of the synthesized partition, so it
starts at 60.4% of the held outline instead of 62%. The tables below give the sizing as the plan derived it for release
1.0, and an empty ``plan_frozen_outline`` derives it again from the areas.

.. list-table:: Areas from synthesis
   :header-rows: 1

   * - Figure
     - Partition
     - Top (own)
   * - Cells, as synthesized (um2)
     - 435,746
     - 
   * - Cells, flops at scan size (um2)
     - 500,949
     - 135,044
   * - Cell count
     - 27,246
     - 5,219
   * - SRAMs (um2)
     - 372,722
     - 285,338
   * - Area at the starting utilization (um2)
     - 1,409,146 (62%)
     - 656,847 (64%)

The die must be three times as wide as it is tall. At these areas it would be 6.29 mm2, that is 4345.1 um by 1448.4 um.
Such a die cannot hold the four partitions in a row under the north strip and the columns that the top needs (below).
The die is therefore the smallest 3:1 die that holds the partitions at 62%, the north strip and the columns. You find
its partition width from

.. math::

   4 w^2 + (K - 3L)\,w - 3A_p = 0

where :math:`A_p` is the partition area, :math:`K` the width taken by the margins, columns and channels, and :math:`L`
the height taken by the margins and the north strip. The partition width is then rounded so that a partition and its
channel hold a whole number of power grid pitches (15 pitches of 74.40 um), and the heights are rounded to whole rows.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4581.60 x 1527.12 um, 6.997 mm2, aspect 3.000
   * - Partition
     - 1095.84 x 1288.98 um, 1.413 mm2, 61.9% utilization
   * - Top's own area
     - 1.347 mm2, 31.2% utilization
   * - Core margin of the top
     - 7.68 um west and east, 7.56 um north and south
   * - Channels between partitions
     - 20.16 um
   * - West and east columns
     - 61.44 um and 60.96 um
   * - North strip
     - 223.02 um, of which 88.10 um is the logic band along the north edge

The outline fits within 7 mm2 (by 3,347 um2) with both levels at or under their starting utilization. The top, however,
cannot reach 64% at a 3:1 aspect, because its own area comes to 1.35 mm2 where its cells and SRAMs need only 0.66 mm2.
Its targets were not relaxed, and the spare area is in the north strip and the columns.

The north strip is the gap of 4.80 um above the partitions, a table SRAM (118.78 um), its pin keep-out of 11.34 um and a
logic band of at least 83.16 um (22 rows). The plan's least column is 60.48 um. Both are set by the top's routing, not
by its cell area. The table SRAMs close Metal1 to Metal4 over most of the die's width, so the top's wires between its
own logic, the table SRAMs and the partitions' north pins run east and west on Metal3 and Metal5 in the logic band, and
on Metal5 over the SRAMs. With a logic band of six rows the global router found 2.5 times more demand than tracks there.
The input aligner in the west column takes the 230 bits of the ADC stream from pins spread over the edge and hands them
to partition 0 inside band A, so its wires also run up and down the column, and a column of 40.80 um overflowed. The
input aligner needs 37.9 um of the west column at 64%, and the output stage 5.2 um of the east column.

Smallest outline
~~~~~~~~~~~~~~~~

The top's own cells do not set the die. Its width and height each have a least value that follows from the partition
row, the margins, the columns and the north strip alone, and you find them as follows.

The width holds the four partitions, three channels, the two least columns and the west and east margins. A partition
and its channel must span a whole number of grid pitches, so that the reserved TopMetal1 tracks repeat in every copy.
With the partition's pitch of 74.40 um, 15 pitches give a channel of 1116.00 - 1095.84 = 20.16 um, and 16 pitches would
need 94.56 um, which is over the 30 um allowed. The channel is therefore 20.16 um, and the least width is
4 x 1095.84 + 3 x 20.16 + 2 x 60.48 + 2 x 7.68 = 4580.16 um, a whole number of sites (9,542).

The height holds the partition, the north strip and the north and south margins. The least north strip is
4.80 + 118.78 + 11.34 + 83.16 = 218.08 um, so the die needs 1288.98 + 218.08 + 2 x 7.56 = 1522.18 um, or 402.69 rows.
Rounded up to 403 rows it is 1523.34 um. The north strip then comes to 219.24 um, and its logic band of 84.32 um holds
22 whole rows.

The ratio of the two least sizes is 4580.16 / 1523.34 = 3.0067, which lies inside the specification's window of 2.97 to
3.03. Any other die in the window is wider or taller, so the smallest outline is 4580.16 x 1523.34 um. The exact 3:1
fit that the flow uses needs a height of 4580.16 / 3 = 1526.72 um at the least width, which is not a whole row. It
therefore takes 404 rows (1527.12 um) and widens the die to 4581.60 um, and the extra 1.44 um goes into the columns.

The top's own area is the die less four partitions of 1,412,516 um2. Its cells are counted as in the plan, as
synthesized and with every flop at the size of its scan twin, and with the table SRAMs (285,338 um2). At the plan's
estimate of 20,000 cells, each cell is taken at the synthesized mean of 25.88 um2 at scan size. The figures are from
the synthesis and plan stage of run ``2026-12-23-top-outline-trial-1685676``.

.. list-table:: Exact fit and smallest outline
   :header-rows: 1

   * - Figure
     - Exact 3:1 fit (used)
     - Smallest outline
   * - Die (um)
     - 4581.60 x 1527.12, aspect 3.0002
     - 4580.16 x 1523.34, aspect 3.0067
   * - Die area (um2)
     - 6,996,653
     - 6,977,141
   * - Top's own area (um2)
     - 1,346,590
     - 1,327,078
   * - West and east columns (um)
     - 61.44 and 60.96
     - 60.48 and 60.48
   * - North strip and logic band (um)
     - 223.02 and 88.10 (23 rows)
     - 219.24 and 84.32 (22 rows)
   * - Top's utilization at 5,219 cells as synthesized (111,540 um2)
     - 29.5%
     - 29.9%
   * - Top's utilization at 5,219 cells, flops at scan size (135,044 um2)
     - 31.2%
     - 31.7%
   * - Top's utilization at 20,000 cells, flops at scan size (517,509 um2)
     - 59.6%
     - 60.5%

The smallest outline saves 19,512 um2 (0.28%) and raises the top's utilization by half a point. Even at 20,000 cells
the top would stay under its starting 64%, because the die is set by the partition row and the north strip's wires.

Run ``2026-12-23-top-outline-trial-1685676`` took the smallest outline through global routing. Global routing left 220
gcells over capacity (13 with the exact fit), against the stage's limit of 100. Of these, 177 are upright in the west
column between y = 1,051 um and 1,267 um, where the aligner's wires run up and down beside partition 0's band A and SRAM
0. The other 43 lie in the north strip at the west end of delay bank 1 (x = 2,520 um to 2,772 um), which has one row
less. The west column therefore needs the 61.44 um that it has in the signed-off layout, and the flow keeps the exact
fit. The setting ``die_fit`` in the floorplan settings selects the fit (``exact`` or ``least``).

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
     - 1166.42 to 1285.20
     - R0, pins south
     - Metal5 over it, across the whole width, is left to the top
   * - Band A
     - 762.69 to 1166.42
     - 
     - Channel bus stage, lanes 0 and 1, FIFO control 0 and 1
   * - SRAM 1
     - 643.91 to 762.69
     - MX, pins north
     - 
   * - SRAM 2
     - 523.24 to 642.02
     - R0, pins south
     - Back to back with SRAM 1, 1.89 um apart
   * - Band B
     - 122.56 to 523.24
     - 
     - Lanes 2 and 3, FIFO control 2 and 3, cascade
   * - SRAM 3
     - 3.78 to 122.56
     - MX, pins north
     - 

The SRAMs lie from x = 1.92 um to 786.40 um. The column east of them, from x = 791.20 um to the east edge, holds the
delay accumulators and the coefficient decode and joins the two bands. Metal5 over the SRAMs is blocked for signals and
left to their power straps, so the channel bus and the running sum cross the partition inside the bands. Over SRAM 0
the block runs across the column too, which leaves a band of Metal5 over the whole width of every partition to the
top's east-west wires. Metal2 and Metal4 are also blocked in the 1.92 um strip between the west edge and the SRAMs,
because the global router sent wires between the bands along it.

The placer keeps the lanes near their SRAMs without fences. Regions were tried first, but the placer closes a region to
all other cells, so the unassigned logic found no room. After placement the stage reports how much of each group lies in
its planned area (69.0% of band A's group, 94.5% of band B's and 81.1% of the column's).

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
     - East of the SRAM stack, from x = 806.20 um to 1080.84 um

Top
---

The partitions sit on the south edge of the core, unturned. Above each one a table SRAM is placed within the width of
its SRAM stack, with its pins north towards the logic band. A delay bank is narrower than the stack and goes to the end
of the stack away from the die's middle. The top's own logic gathers around the clk pin in the middle, and this leaves
it 1,484 um of the north strip without an SRAM. The partitions' north pins east of the stack face open rows of the north
strip.

.. list-table:: Top macros
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
     - Orientation
   * - Partitions 0 to 3
     - 69.12, 1185.12, 2301.12, 3417.12
     - 7.56
     - R0
   * - Apodization bank 0, delay bank 0, delay bank 1, apodization bank 1
     - 71.04, 1187.04, 2670.88, 3419.04
     - 1301.34
     - MX

The ``adc_*`` pins are on the west edge beside the input aligner, the ``beam_*`` pins on the east edge beside the output
stage, and all other ports on the north edge. ``clk`` enters at the middle of the north edge. The channels carry no
rows, because the grid removes rows that no strap reaches, so they are left to routing.

Routing layers
--------------

Signals in the partition use Metal2 to Metal5, and the partition's supply pins are on TopMetal1. Signals at the top use
Metal2 to TopMetal1, and TopMetal2 carries only supply straps. Tracks on Metal1 to Metal5 are laid 0.48 um apart across
the rows and 0.42 um along them, on the cells' pin grid, and not on the platform's tracks.

The partition's abstract obstructs Metal1 to Metal5 over the whole block, but for the Metal5 band over SRAM 0, where it
obstructs only the partition's own supply straps and vias, and for a window of the layer's spacing round each signal
pin on Metal2 to Metal4, where the top's wire meets the pin. The top routes over the partitions on Metal5 in that band
and on TopMetal1 between the straps.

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
     - Straps of 6.0 um at a 74.40 um pitch, VDD centred at 1/8 and VSS at 5/8 of each pitch, which are the supply pins
   * - Top
     - Metal1
     - Rails of 0.44 um on the rows
   * - Top
     - Metal5
     - Straps of 2.0 um at a 12.0 um pitch over each table SRAM
   * - Top
     - TopMetal1
     - Straps of 4.0 um at a 74.40 um pitch, VDD at 3/8 and VSS at 7/8 of each pitch from partition 0's west edge
   * - Top
     - TopMetal2
     - East-west straps of 10.0 um at a 60.0 um pitch, joined to the partitions' pins and the top's TopMetal1 straps

Each partition reserves a TopMetal1 track of 8.0 um for each rail at 3/8 and 7/8 of every pitch. The tracks take 11.0%
(VDD) and 10.2% (VSS) of the partition width, and they are the same in every copy, because a partition and its channel
span exactly 15 pitches. The top lays its own TopMetal1 straps in them. The partition's abstract obstructs TopMetal1 only
under the partition's own straps.

The Metal1 rails join the TopMetal1 straps through via stacks, eight cuts across in the partition (3.1 um of the 6 um
strap) and four in the top. A stack as wide as the strap closes Metal2 and Metal4 under it, and left the global router
two upright tracks in the gcells beneath each strap. In the partition the stacks carried most of the drop, and eight
cuts halve their resistance. At the top, six-micron TopMetal1 straps with eight-cut stacks raised global-route overflow
from 5 to 30 gcells and cost 0.39 ns of setup slack at the route stage, so the top keeps four cuts and 4 um straps and
takes its relief from TopMetal2, which carries no signals (*Proustite-RXBF power*, section *Hot spots and fixes*).

The rows at both ends of band A lie under placement blockages 60 um wide with a maximum density of 50%. There the
channel bus registers and port buffers gather, and the rails run about 45 um to their first strap of one net. The
placement left those rows empty all the same (1 cell of 469 at the west end and none of 754 at the east end stayed), so
the blockages act as keep-outs of 48,500 um2 in all, 3.4% of the partition's area, and the placed utilization of the
rest rose to 64.0%.

The block is fed at six points a rail. Each feed is a 10 um pin on TopMetal2, on the northmost and the southmost strap of
its net, at 1/6, 1/2 and 5/6 of the die width.

Clock structure
---------------

Each level has one tree for each clock, built after placement from the clock's port. The tree is built with the SRAMs'
clock pins taken off the net, and each SRAM is then hung on the tree net whose arrival lies nearest to a planned lead
over the registers. The net is chosen among the ungated, upright nets within 300 um of the pin that drive fewer than
eight loads, and the arrival is measured after each try. The constraints are then read again with the tree built, so
that the port budgets count from the registers' mean arrival, and setup and hold are repaired at the slow and the fast
corner together.

.. list-table:: Tree settings
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Sinks per leaf buffer
     - 8
     - The kit's fanout limit, which binds clock nets too
   * - Distance between buffers
     - 200 um
     - Upper end of what served on this kit; 160 um made a tree 25 levels deep
   * - Skew limit
     - 0.15 ns
     - Share of the skew budget left to the tree (below)
   * - SRAM lead
     - 0.5 ns at the slow corner, within 0.1 ns
     - Derived below
   * - Hold margin
     - 0.1 ns
     - Kept into the SRAM inputs after routing

The SRAM lead follows from three figures. Its clock-to-output is 5.15 to 5.29 ns at the slow corner, 5.5 ns with the
5% derate, which leaves the read path to the pin registers under 1 ns of the 6.666 ns period after the 0.2 ns of setup
uncertainty. Its inputs need 0.85 to 1.05 ns of hold at the slow corner and 0.41 ns at the fast one, against a register
that changes about 0.3 ns after its own clock. Its setup times are negative or under 0.9 ns, on paths of one register
each, so the inputs lose nothing that they need when the SRAM is clocked early. A lead therefore helps both of the paths
that bind, and it is taken as large as the skew budget allows. Of the 0.7 ns budget across the hierarchy, 0.15 ns is the
tree's own limit and 0.05 ns is kept for routing, which leaves 0.5 ns. The lead is made of buffer delays, so it shrinks
with the tree at the fast corner, to about 0.2 ns.

The top's ``clk`` tree starts at the middle of the north edge and reaches the four partitions' ``clk`` pins, the top's
own registers and the four table SRAMs. Each partition pin counts with the insertion delay that the partition's timing
view gives (1.64 to 1.95 ns at the slow corner, by the slew at the pin), so the top's registers arrive with the
partitions' registers. ``axi_aclk`` comes from the same source as ``clk``, and its registers exchange data with ``clk``
registers that wait for the partitions, so its tree is delayed at its port. Delay cells (sg13g2_dlygate4sd3_1, 0.66 ns
at the slow corner and 0.29 ns at the fast one, the same ratio as the buffers of the ``clk`` tree) go in one at a time,
and a last buffer trims the gap, until the mean of its registers lies within 0.025 ns of the middle of the ``clk``
registers it exchanges data with. The route stage repeats this on the global routes, because the routed ``clk`` tree
comes out slower than its placement estimate. ``tck`` is asynchronous and has a tree of its own. A clock that the tree builder leaves on its port
net would get a buffer there.

.. list-table:: Clock arrivals after routing, run 2026-12-23-both-route-365a25d (ns, mean of early and late)
   :header-rows: 1

   * - Level
     - Clock
     - Slow
     - Fast
     - Against the registers, slow / fast
   * - Partition
     - ``clk`` registers
     - 1.652
     - 0.683
     - 
   * - Partition
     - SRAM clock pins
     - 
     - 
     - 0.483 to 0.560 / 0.199 to 0.217 ahead
   * - Top
     - ``clk`` registers
     - 4.309
     - 1.851
     - 
   * - Top
     - Partition registers (pin and view)
     - 
     - 
     - within 0.139 / 0.056
   * - Top
     - Table SRAM clock pins
     - 
     - 
     - 0.377 to 0.497 / 0.159 to 0.229 ahead
   * - Top
     - ``axi_aclk`` registers
     - 4.436
     - 1.888
     - balanced to the middle of their 93 ``clk`` partners at the clock tree stage and again on the global routes
   * - Top
     - ``tck`` registers
     - 0.555
     - 0.245
     - 

Routing
-------

Global routing keeps room on each layer for the detailed router. The partition keeps 65% of Metal2, 50% of Metal3 and
15% of Metal4 and Metal5 free. The top keeps the same on Metal2 and 15% on Metal3 to TopMetal1, because its wires are
long and few of its gcells hold many pins, while Metal3 and Metal5 carry all that runs east and west in the north strip.
The placer reads the same reserves and makes room for the routes. A route stage stops before detailed routing if more
than 100 gcells exceed their capacity or the slack at global routing is below -0.2 ns. Antennas are repaired with
diodes and a margin of 30%, and the rows are filled with filler cells alone, because the kit's decap cells break rule
M1.b.

The ECO stage then repairs timing and hold on the extracted routes of the routed database. It takes the fill out,
repairs, reroutes the nets it changed, lays the fill again and saves ``eco.odb``. It writes ``eco_changes.rpt`` with
the cells added, removed, resized and moved and the nets rerouted, against ``route.odb``, fill left out. A later fix
goes through the same stage.

The partition's abstract gives the antenna gate and diffusion areas behind each pin, so the top's antenna repair judges
the nets across the partitions' edges.

.. list-table:: Results after routing, run 2026-12-23-both-route-365a25d (the flow's own reports)
   :header-rows: 1

   * - Level
     - Setup WNS slow / fast (ns)
     - Hold WNS slow / fast (ns)
     - TNS (ns)
     - Gcells over capacity at global routing
     - Router DRC violations
     - Cell area (um2)
   * - Partition
     - 0.249 / 1.931
     - 0.308 / 0.103
     - 0
     - 20
     - 0
     - 556,832
   * - Top
     - 0.563 / 2.359
     - 0.328 / 0.131
     - 0
     - 15
     - 0
     - 194,065

On run 2026-12-23-both-route-7c9e3ff, the gcells over capacity exceeded only the reserve, by one or two tracks each, and
every one of them had free tracks (not read again on the final run). The partition's lay where the bands meet the column
beside SRAMs 1 and 2, and the top's in the west column beside partition 0's band A and at the west end of delay bank 1.
In run 2026-12-23-both-route-365a25d the whole sign-off run of the partition gives a setup slack of 0.342 ns and a hold
slack of 0.103 ns. Flat, the register skew across both levels is 0.516 ns at the slow corner and 0.207 ns at the fast
one, within the 0.7 ns budget, and setup and hold pass in both modes at both corners, now that each partition bounds
``scan_en`` to half a period from its pin. The top puts an antenna diode beside each partition input that its own cells
drive (583 in all), gives every tied pin its own tie cell, and repairs its wires to a slew of 1 ns.

Spare cells
-----------

Both levels carry spare cells in the base layers, so that a small functional change after tapeout can be made by
rewiring them on the metal and via layers alone (*Proustite-RXBF integration*, section *Functional changes*). The spares
come in clusters, each of the same cells:

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_sdfrbpq_1``, scan flip-flop with reset
     - 2
     - ``CLK`` on the cluster's clock gate, ``SCE`` on ``scan_en``, ``SCD`` in a scan chain, ``D`` tied low,
       ``RESET_B`` tied high
   * - ``sg13g2_slgcp_1``, clock gate
     - 1
     - ``CLK`` on ``clk``, ``SCE`` on ``scan_en``, ``GATE`` tied high
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - tied low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - tied low
   * - ``sg13g2_buf_2``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_a22oi_1``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - tied low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1
     - none, at most 8 pins on each

A cluster can therefore take a change of two flip-flops and sixteen gates. The buffer drives a long wire, and the delay
cell holds a new short path. The cells of a cluster are laid in four rows, about 27 um wide, with each tie cell in the
middle of the cells whose pins it holds, so that no tie net is longer than about 24 um.

Placement
~~~~~~~~~

The placement stage lays the clusters before its global placement (``flow/common/spares.tcl``), so that the placer
spreads the logic round them. Points every 20 um along every fifth row, outside the macros, stand for every place where
a cell can land, now or in a later repair. Sites are taken from the points that lie at least 30 um from every SRAM and
partition and 20 um from every placement blockage: each site is the one that reaches the most points still farther than
150 um from a site, and no two sites lie closer than 40 um along both axes. The rows along an SRAM's pin edge are kept
clear because the SRAM's wires leave there, and a cluster in them doubled the global route overflow at the pin edges of
``fifo[1]`` and ``fifo[2]``. The margin of 50 um to the 200 um that the floorplan check holds covers the cells that the
clock tree and the repairs add later.

The clusters are laid ``FIRM``, so that no legalization pulls them apart, and every spare is ``dont_touch``, so that
the repairs neither size nor remove one. The flip-flops and the clock gates are freed for the clock tree stage alone,
since the tree builder stops on a ``dont_touch`` sink.

Clocking
~~~~~~~~

The spare flip-flops are clocked through their cluster's clock gate, whose ``GATE`` is tied high, so the gate is open
in every mode. The chains shift through them like through every other register, and the tree balances them as gated
registers. A flip-flop taken into a change is then already clocked, balanced and scanned, and only its ``D`` and
``RESET_B`` are rewired. The gate itself is spare logic as well: a change can gate its two flip-flops by moving
``GATE`` to a new enable on metal alone.

Note that the gate must not be tied low to save the spares' clock power. The sign-off's timer then takes the gate's
output for a constant in both modes, and the ``constrained`` check fails on the scan inputs that follow each spare
flip-flop in its chain (49 endpoints in the partition). On the layouts of this release a spare flip-flop behind its
gate is clocked within 0.12 ns of the nearest register at the slow corner:

.. list-table:: Clock arrival of the spare flip-flops, slow corner, final databases
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Against the mean of the level's registers
     - 0.025 ns early
     - 0.015 ns early
   * - Against the nearest register, mean
     - 0.025 ns early
     - 0.015 ns late
   * - Against the nearest register, range
     - 0.118 ns early to 0.036 ns late
     - 0.033 ns early to 0.078 ns late

Cost
~~~~

The partition's figures come from its layout with the gate tied high, the top's from the layout before that, with the
same clusters (*Spare cells at lower cost*).

.. list-table:: Cost of the spares, layouts of this change
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Clusters
     - 34
     - 37
   * - Cells (flip-flops)
     - 884 (68)
     - 962 (74)
   * - Cell area
     - 12,523 um2
     - 13,628 um2
   * - Placed utilization
     - 65.0% (release 1.1: 64.1%)
     - 34.8% of its own area (release 1.1: 33.9%)
   * - Clock pins added
     - 34 clock gate pins, 0.7% of the sinks
     - 37 clock gate pins on the top's own tree
   * - Tie nets, mean and longest half perimeter
     - 10.8 and 23.7 um
     - 10.8 and 23.7 um
   * - Global route overflow (release 1.1)
     - 13 gcells (20)
     - 17 gcells (6)

A spare flip-flop's stuck-at faults on ``D`` cannot be tested while it is unused, and its ``D`` captures 0 in every
capture cycle. The shift through it is tested with the rest of the chain.

``scripts/check_floorplan.py`` reads the final DEF of each level and checks that every cluster holds two flip-flops,
a clock gate, at least ten gates and one of each kind (NAND2, NOR2, inverter, buffer, MUX2, XOR2 or XNOR2, AOI or OAI)
within 60 um of its centre, and that every placed cell other than fill lies within 200 um of the centre of such a
cluster. ``tests/cases/check_floorplan/expect_fail.sh`` takes out of the final top the cluster that the most cells
depend on, and then that cluster's clock gate alone, and passes only if the check fails on both.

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
   * - Clock tree
     - ``flow/LEVEL/cts.tcl``
     - ``cts``, with the trees, the SRAMs clocked early, and setup and hold repaired
   * - Routing
     - ``flow/LEVEL/route.tcl``
     - ``route``, after global routing, antenna repair, detailed routing and fill
   * - ECO
     - ``flow/LEVEL/eco.tcl``
     - ``eco``, after the repair on the extracted routes, and ``eco_changes.rpt``; at the top, the clock windows
   * - Final
     - ``flow/LEVEL/final.tcl``
     - ``final``, the netlist ``final.v`` and the parasitics ``final.spef``
   * - Views
     - ``flow/partition/abstract.tcl``
     - ``rxbf_partition.lef``, and with ``CORNER`` set, ``rxbf_partition_CORNER.lib``, from the final partition
   * - GDS
     - ``flow/common/merge_gds.py`` in KLayout
     - ``final.gds``, from the final DEF and the kit's cell and SRAM layouts, and at the top the partition's GDS
   * - Picture
     - ``flow/common/picture.tcl`` in OpenROAD
     - ``doc/images/LEVEL.png``

The stages run with ``make place``, ``make cts``, ``make route``, ``make eco``, ``make final``, ``make gds`` and ``make images``, each
for both levels, or with ``-partition`` and ``-top`` for one. Each of the place, clock tree, routing, ECO and final stages
also writes ``STAGE_checks.rpt``, one item a line (slack, TNS and failing endpoints at each corner, clock arrivals,
unconstrained endpoints, constraints that match nothing, illegal macros, open supply pins, grid faults, and after routing
unrouted nets, wiring faults, router violations and antennas), and ``STAGE_timing.rpt`` with the worst paths. The
routing stage writes ``global_checks.rpt`` at global routing too. The scan chains are stitched right after the first
global placement (``flow/common/scan_stitch.tcl``), and every port gets a buffer, so that each level drives its own
ports and the top's repairs put no buffers on the partitions' nets.

The scan swap runs before the grid because the tool's own scan replacement crashes on IHP once the grid is built. Each
timing view is written in a session of its own, from constraints without input drivers. The GDS keeps the pins on the
kit's pin datatype, as its layer map gives them.

Timing at placement is reported at the slow corner with the level's functional constraints, which carry the on-chip
variation derates. From the clock tree on, the slow and the fast corner are loaded together. Cells behind the SRAM
outputs are padded by two sites on each side to leave room near the pins for the hold buffers of the SRAM inputs.

``scripts/flow_gate.py`` reads the last stage's checks of each level and ``signoff/pending``, prints each item as PASS or
FAIL, and exits with 1 if any fails: a level that did not reach routing, an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an open supply pin or grid fault, an unrouted net or wire fault, a router violation
that ``signoff/pending`` does not list under ``LEVEL:flow:drc``, and negative slack that it does not list under
``LEVEL:slack:SIDE/func/CORNER``. ``tests/cases/flow_gate/expect_fail.sh`` runs it on a bad report and passes only if it
fails. ``make ci`` runs the whole flow through routing at 8 threads, then the gate, the early sign-off checks on the
placed DEFs and the floorplan check.

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` reads the placed DEF of each level and the layout settings, prints each item as PASS or FAIL
with its figure, and exits with 1 if any item fails that ``signoff/pending`` does not name (such an item is still
printed as FAIL, with the pending row). It checks the utilization of each level (the top's over its own area, which
fails below its starting 64% and is pending as ``top_utilization``), the keep-outs, the pin sides and heights, the orientation of every SRAM and partition, the routing layers and
supply pins, the reserved tracks, the channel widths, the die aspect and the die area. With no arguments it checks
``build/layout``. ``tests/cases/check_floorplan/expect_fail.sh`` runs it on a small broken partition, written at test
time by ``bad_partition.sh``, and passes only if the check fails.

Results at placement
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Worst slack (ns)
     - TNS (ns)
     - Worst path
   * - Partition
     - 64.1%
     - 0.585
     - 0
     - ``part_index[0]`` to ``fifo[0].echo_fifo.sram_address[7]``
   * - Top
     - 32.7% of its own area
     - 0.404
     - 0
     - ``u_sequencer.u_apod0.memory/A_DOUT[10]`` to ``u_sequencer.apod0_read[10]``

Neither level breaks a slew, capacitance or fanout limit after placement. The whole flow, from the plan to the top's
final stage, takes a few minutes at 8 threads. The drop on the grid has not been run on this floorplan yet.
