Partition routing, reserve overflow
===================================

Run ``2026-12-23-partition-route-c024ccd`` was the first global route of the partition, with the kit's recommended
reserves (65% of Metal2, 50% of Metal3 and 15% above kept free). The global router ended with gcells over the reserve:

.. code-block:: text

   232 gcell edges exceed the adjusted capacity by 243 tracks; all have free tracks.
   Metal2 ... 0 / 3 / 120     Metal4 ... 0 / 1 / 104

The congestion report put most of them in two upright columns of gcells, at x = 208.8 um and 835.2 um, each with a
capacity of two tracks. Both lie under TopMetal1 straps. The grid joined every Metal1 rail to the straps by a via stack
as wide as the strap (14 cuts across, 6 um), whose Metal2 and Metal4 pads close those layers under the whole strap at
every rail. The rest sat in the 1.92 um strip between the west edge and the SRAM stack, which the router used for wires
between the bands, and where band A meets the column beside SRAM 1.

The fixes, in the order they were tried, each from a fresh placement:

.. list-table::
   :header-rows: 1

   * - Change
     - Gcells over the reserve
     - Tracks over
   * - None
     - 232
     - 243
   * - Rail via stacks of four cuts across
     - 74
     - 76
   * - The placer routability-driven, reading the same reserves
     - 60
     - 62
   * - Metal2 and Metal4 blocked in the strip west of the SRAMs, routability aim 0.9
     - 18
     - 24

The via stacks alone raised the Metal4 capacity from 236,290 to 267,651 tracks. A lower reserve on Metal3 was tried
once (0.3) and moved the rest to Metal2 without removing it, so it was not kept. The remainder is over the reserve
only, and the detailed router finished in seconds with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

After detailed routing the extraction read hold at the SRAM inputs 0.03 ns below the global routes' estimate (0.027 ns
at the fast corner against the 0.1 ns margin). The stage now repairs timing once more on the extracted routes, which
added 764 hold buffers and gave 0.133 ns. The drop on the grid with the narrower stacks was not run.
