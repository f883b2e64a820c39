Top outline, smallest die in the aspect window
==============================================

Run ``2026-12-23-top-outline-trial-1685676`` built both levels from synthesis on commit 1685676 with the plan's least
fit at 4 threads (selected for the run by an environment override, since replaced by the floorplan setting
``die_fit``, which the stages' input stamps record), and took the top through global routing. The least fit keeps the least width and
height that hold the partition row, the columns and the north strip, and accepts an aspect anywhere in the
specification's window of 2.97 to 3.03 (*Proustite-RXBF floorplan*, section *Smallest outline*). The plan gave:

.. code-block:: text

   partition width x height, um             1095.84 x 1288.98
   die width x height, um                   4580.16 x 1523.34
   die aspect                               3.0067
   top own area, um2                        1327078
   top utilization                          0.317
   west and east columns, um                60.48 and 60.480
   north logic band, um                     84.32

The partition's outline is unchanged, and its DEF, abstract and slow timing view came out identical to the signed-off
ones. The same commit with the exact fit is the reference. It reproduced the signed-off top's clock-tree DEF exactly and
its global route (13 gcells over capacity). The route stage stopped before detailed routing:

.. code-block:: text

   overflow_gcells                  220
   overflow_tracks                  405
   Error: route.tcl, 73 global route: 220 gcells over capacity, worst slack 0.104 ns; stopping before detailed routing

Of the 220 gcells, 177 are upright in the west column, at x below 72 um and y from 1,051 to 1,267 um. That is where the
aligner's wires run up and down beside the top of partition 0's band A and its SRAM 0. The column lost 0.96 um (61.44 to
60.48 um), and the aligner's 1,121 cells were spread over the same heights as before. The exact fit already had 2 gcells
over capacity there, so the column is at its capacity at 61.44 um. The other 43 gcells lie in the north strip at the
west end of delay bank 1 (x = 2,520 to 2,772 um), where the logic band lost its 23rd row (7 gcells with the exact fit).
Timing held at both stages. The clock tree builder started the ``clk`` tree about 1.4 ns later than before, since it
judged that paths from late inputs would gain from a later tree, and the spread of the ``clk`` registers in its log grew
from 869.6 to 997.1 ps. The SRAM leads at the clock tree stage stayed within 0.466 to 0.536 ns at the slow corner. At
global routing, apodization bank 0 led by 0.695 ns at the slow corner, outside the 0.4 to 0.6 ns that the tree aims for
(the reference's delay bank 0 was outside it too, at 0.346 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Exact fit (reference)
     - Least fit (trial)
   * - Die (um), aspect
     - 4581.60 x 1527.12, 3.0002
     - 4580.16 x 1523.34, 3.0067
   * - Die area (um2)
     - 6,996,653
     - 6,977,141
   * - Top utilization at the plan, on the floorplan DEF, placed
     - 31.2%, 29.5%, 33.7%
     - 31.7%, 29.9%, 34.2%
   * - Setup WNS at the clock tree stage, slow / fast (ns)
     - 0.459 / 2.258
     - 0.660 / 2.328
   * - Hold WNS at the clock tree stage, slow / fast (ns)
     - 0.171 / 0.101
     - 0.153 / 0.100
   * - Setup WNS at global routing, slow / fast (ns)
     - 0.665 / 2.494
     - 0.560 / 2.308
   * - Hold WNS at global routing, slow / fast (ns)
     - 0.195 / 0.085
     - 0.278 / 0.104
   * - Gcells over capacity at global routing (tracks)
     - 13 (17)
     - 220 (405)
   * - ``clk`` tree latency and skew in the tree builder's log (ps)
     - 1840 to 3550, 1709.5
     - 3266 to 4951, 1684.5
   * - ``clk`` register spread in the tree builder's log (ps)
     - 869.6
     - 997.1
   * - ``clk`` / ``tck`` skew, rise (clock tree timing report, ns)
     - 2.92 / 0.29
     - 4.15 / 0.45
   * - Partitions' registers against the top's, slow / fast (ns)
     - within 0.021 / 0.054
     - within 0.011 / 0.045
   * - Table SRAM clock leads at the clock tree stage, slow / fast (ns)
     - 0.492 to 0.525 / 0.203 to 0.258
     - 0.466 to 0.536 / 0.199 to 0.248
   * - Table SRAM clock leads at global routing, slow / fast (ns)
     - 0.346 to 0.504 / 0.185 to 0.216
     - 0.392 to 0.695 / 0.151 to 0.318
   * - Cells at global routing
     - 11,044
     - 11,283

The least fit is not adopted, and the setting ``die_fit`` stays ``exact``. It would save 19,512 um2 (0.28%) and raise
the top's utilization by half a point, but its west column of 60.48 um does not carry the aligner's wires. The
``clk`` skew in the timing report counts the partitions' ``clk`` pins, whose insertion delay lies inside the partition,
so it reads larger than the registers' spread. A die of 4581.12 x 1523.34 um (west column 61.44 um, 403 rows, aspect
3.0073, 6,978,603 um2) would keep the signed-off west column and lose only the 23rd row of the logic band. It was not
tried.

The run was not taken through detailed routing, extraction or sign-off, and the drop on the grid, antennas and flat
timing were not checked. It is a single placement, and the jump from 13 to 220 gcells on a change of under 1 um shows
that both columns are near their capacity. An earlier pass in the working tree, which then held further flow changes
to the grid, the partition's placement and the clock tree stage, left 68 gcells. That tree changed between the stages,
and no exact-fit reference could be run on it, so its figures are not used here.
