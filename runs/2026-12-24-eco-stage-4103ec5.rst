ECO stage and the release layouts, 2026-12-24, flow of commit 4103ec5
=====================================================================

The repair on the detailed routes left the routing stage for a stage of its own, ``flow/LEVEL/eco.tcl``. The routing
stage now ends after detailed routing and fill and saves ``route.odb``. The ECO stage loads it, takes the fill out,
repairs setup, hold and the electrical limits on the extracted routes, reroutes what it changed, lays the fill again,
saves ``eco.odb`` and writes ``eco_changes.rpt`` against ``route.odb``. At the top it also holds the clock windows
that the routing stage held before. The router's own commands went behind procedures in the tools folder in the same
change. Both levels were rebuilt from synthesis (``make final gds images``, about a minute and a half), and the
partition's views now come from its final database.

What the ECO stage changed
--------------------------

.. code-block:: text

   rxbf_partition: changes of the ECO stage, from route.odb to eco.odb (fill left out)
   cells added      757
   cells removed    0
   cells resized    109
   cells moved      124
   nets rerouted    1258
   nets added       757

   rxbf_top: changes of the ECO stage, from route.odb to eco.odb (fill left out)
   cells added      283
   cells removed    0
   cells resized    68
   cells moved      52
   nets rerouted    489
   nets added       283

The partition's added cells are 757 ``sg13g2_buf_1``. The top's are 216 ``sg13g2_buf_1``, 22 larger buffers and 45
delay cells, and most resized cells at the top became delay cells. The routed databases met setup and hold before the ECO stage, so the stage spent its cells on the hold
margin of 0.1 ns at the fast corner, which extraction had cut to 0.066 ns at both levels.

.. list-table:: The flow's own reports, slow setup and fast hold (ns)
   :header-rows: 1

   * - Level
     - Routing stage
     - ECO stage
   * - Partition
     - 0.261 / 0.066
     - 0.249 / 0.099
   * - Top
     - 0.306 / 0.066
     - 0.307 / 0.113

Before and after
----------------

"Before" is the signed-off layout of commit 365a25d, in which the routing stage held the repair. The figures are
those of the whole sign-off runs recorded with each (runs/signoff.csv), and of the flat scripts on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (365a25d)
     - After (4103ec5)
   * - Partition sign-off: setup slow / hold fast (ns)
     - 0.342 / 0.103
     - 0.343 / 0.094
   * - Top sign-off: setup slow / hold fast (ns)
     - 0.579 / 0.127
     - 0.348 / 0.110
   * - Workload power, partition / top (mW)
     - 38.84 / 172.50
     - 38.86 / 171.62
   * - Drop at the workload, partition / top (%)
     - 0.056 / 0.508
     - 0.056 / 0.524
   * - Drop across the hierarchy at 1.25 times, ``VDD`` / ``VSS`` (%)
     - 0.680 / 0.705
     - 0.716 / 0.711
   * - Top ``clk`` insertion / skew of its own registers, sign-off (ns)
     - 4.41 / 0.524
     - 4.83 / 0.628
   * - Gcells over capacity at global routing, partition / top
     - 20 / 15
     - 20 / 86
   * - Router violations, partition / top
     - 0 / 0
     - 0 / 0
   * - Cell area, partition / top (um2)
     - 556,832 / 194,065
     - 556,881 / 195,904
   * - Flat setup / hold WNS (ns)
     - 0.203 / 0.089
     - 0.203 / 0.099
   * - Register skew across the hierarchy, slow / fast (ns)
     - 0.516 / 0.207
     - 0.611 / 0.237
   * - Worst ``clk`` to ``axi_aclk`` pair, slow / fast (ns)
     - -0.197 / 0.033
     - 0.121 / 0.054
   * - Timer correlation, worst of the 20 worst endpoints (ns)
     - 0.110
     - 0.110 (partition setup at slow), top 0.062

Both sign-off runs (``signoff run --record``) gave SIGNOFF PASS, partition with 29 checks and the top with 30.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 103 s
   PASS  ir           2 of 2 items passed, 586 s
   PASS  drc          3 of 3 items passed, 847 s
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 73 s
   PASS  ir           2 of 2 items passed, 267 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Not checked
-----------

The top's layout moved more than the partition's. The partition's views, now written from its final database, differ
from the earlier ones only in a few antenna figures and timing values, yet the top's placement and tree came out
different: 86 gcells over capacity at global routing against 15 (the routing stage stops above 100), and a ``clk`` tree
0.42 ns longer at the sign-off, with the top's own register skew at 0.628 ns. Every limit still holds, and detailed
routing left no violation. Why the top answers a small change of its block's view so strongly was not traced, as on
the day before. The 0.23 ns of top setup slack lost against the earlier layout lies in the top's own paths, with
0.348 ns left.
