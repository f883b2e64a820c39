Cost of the spare cells, traced on the release 1.1 and 1.2 layouts, 2026-12-24
===============================================================================

Release 1.2 moved three figures against release 1.1: global routing overflowed by 40 gcells in the partition and 45 at
the top (20 and 6 before), the partition's hold at the fast corner fell to +0.088 ns, and power rose. This record
places the first two. The release 1.2 layouts were rebuilt from commit 92b2033 at 4 threads into this worktree's
``build/layout``. The partition's final DEF came out byte for byte that of the sign-off run
2026-12-24-partition-signoff-620f9d2 (sha256 07a1d032...), and both levels gave the same 40 and 45 gcells. The
release 1.1 figures come from its own layouts and flow, read in place.

Where the global routes overflow
--------------------------------

Each level's saved clock tree stage was routed again as its route stage does it (the partition's repairs between the
two global routes, the top's diodes and block obstructions too), in a scratch script that then read the global
router's per-layer capacity and usage of every gcell. The scratch routes gave the flow's own counts, and the
partition's congestion report came out byte for byte the flow's. A gcell counts once in the totals, and per layer
once for each layer over its capacity.

.. list-table:: Gcells over capacity by layer, whole level
   :header-rows: 1

   * - Level and release
     - Gcells (tracks)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - Partition 1.1
     - 20 (28)
     - 12
     - 7
     - 2
     - 4
   * - Partition 1.2
     - 40 (70)
     - 20
     - 14
     - 9
     - 12
   * - Top 1.1
     - 6 (8)
     - 5
     - 0
     - 0
     - 2
   * - Top 1.2
     - 45 (55)
     - 12
     - 11
     - 2
     - 31

The overflowed gcells fall into a few spots. Coordinates are in um of the level's die.

.. list-table:: Spots
   :header-rows: 1

   * - Spot
     - What lies there
     - Release 1.1
     - Release 1.2
   * - P1, partition, x 778 to 871, y 713 to 814
     - East end of the pin edge of ``fifo[1]`` (flipped, pins on its top edge at y 763), where the SRAM's 64 data,
       address and control wires turn east to the lanes
     - 16 gcells, Metal2 8, Metal3 7, Metal4 2, Metal5 4; no spare
     - 33 gcells (61 tracks), Metal2 17, Metal3 10, Metal4 8, Metal5 10; ``spare_34`` laid as a 75 um line on the
       first rows above that pin edge (x 715 to 790, y 775 to 782), its tie net ``spare_34_tie4_net`` across the
       spot; 18 clock nets
   * - P2, partition, x 778 to 799, y 504 to 533
     - East end of the pin edge of ``fifo[2]`` (pins on its bottom edge at y 523)
     - 2 gcells, Metal2
     - 5 gcells, all four layers; ``spare_12`` 28 um below that pin edge
   * - T1, top, x 2657 to 2700, y 1404 to 1527
     - West end of the table SRAM ``u_sequencer.u_delay1``, whose pins face the 100 um of north strip above it, so
       that every east-west wire of the strip enters the channel over the SRAM here
     - 5 gcells, Metal2 (vertical), one Metal5 gcell at y 1516
     - 27 gcells (33 tracks), Metal5 23, Metal3 7, Metal2 2, Metal4 1, mostly horizontal; 14 clock nets
   * - T2, top, x 2729 to 2736, y 1433 to 1527
     - The strip over ``u_delay1``, beside ``spare_42`` (a 60 um line at y 1503 across the strip's top rows)
     - none
     - 10 gcells, Metal5 7, Metal3 4; the spare's scan net ``spare_42_sdfrbpq_1_1_q`` runs through it
   * - T3, top, x 0 to 65, y 1066 to 1087
     - West column, 61 um between the die edge and ``u_part0``, beside ``spare_4``, whose 60 um line took the
       column's width
     - none
     - 8 gcells, Metal2 9 and Metal4 1, vertical

.. image:: ../doc/images/spare_congestion.png
   :width: 600
   :alt: Overflowed gcells in red and spare clusters in blue on both levels, releases 1.1 and 1.2 and the new layout

So the spares did not open new spots in the partition: they doubled the one that release 1.1 already had at the
mouth of ``fifo[1]``'s pin edge, and grew the one at ``fifo[2]``. Of the 44 partition clusters, 11 sat within 30 um
of an SRAM, on the rows where the pins' wires leave. At the top two of the three spots are new, in the north strip and
the west column, where the top has the least room for its logic. The clusters were dropped on a global placement that
had not seen them, each as one line of 18 cells and 6 tie cells, and legalization moved the logic that stood there.
All tie cells of a cluster were laid at its centre, so each of its five tie-low nets ran along the line: the
partition's 264 tie nets had a mean half perimeter of 29.6 um and at most 52.6 um. The spare flip-flops added 88 and
90 clock sinks and as many scan hops, one of which crosses T2.

The partition's hold at the fast corner
---------------------------------------

The sign-off's own timing of release 1.1 (``signoff run --only slack``, output folder of this worktree) and of release
1.2, read again with OpenSTA on their databases and fast-corner SPEF:

.. list-table:: Worst hold endpoints, fast corner
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst hold slack, endpoint
     - +0.0937 ns, ``fifo[1]`` ``A_DIN[0]``
     - +0.0882 ns, ``fifo[1]`` ``A_DIN[4]``
   * - ``A_DIN[4]``: launch clock at ``write_word[4]``
     - 0.662 ns
     - 0.756 ns
   * - ``A_DIN[4]``: SRAM ``A_CLK`` arrival
     - 0.507 ns
     - 0.604 ns
   * - ``A_DIN[4]``: hold cells behind the register
     - ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd3_1``, 0.323 ns
     - ``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_1``, 0.193 ns
   * - ``A_DIN[4]``: SRAM hold time
     - 0.381 ns (clock slew 0.033 ns)
     - 0.390 ns (clock slew 0.041 ns)
   * - ``A_DIN[4]``: slack
     - +0.217 ns
     - +0.088 ns

Both clock arrivals moved by about 0.095 ns with the rebuilt tree, so the skew of this path stayed. The endpoint moved
because the hold repair padded each SRAM data input just to its margin. The margin is 0.1 ns, yet the worst
endpoint landed under it at both releases (0.094 and 0.088 ns). The repair of the ECO stage judges hold on its own
extraction at nominal capacitance for every corner, where the flow's fast-corner timing and the sign-off's minimum RC
take 0.88 of it, so the data into the SRAMs runs faster than the repair saw. On the release 1.2 layout the repair
ended at +0.105 ns on its parasitics, the flow's corner extraction read +0.092 ns and the sign-off +0.088 ns. The
fix is recorded in *Spare cells at lower cost*.

Not traced
----------

Power is traced separately. The detailed routes of release 1.2 had no violation at either level, so the overflow was
read at global route alone.
