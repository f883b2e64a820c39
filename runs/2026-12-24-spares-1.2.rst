Spare cells in the base layers, 2026-12-24, layouts of commit 620f9d2
=====================================================================

Both levels were laid out again with spare clusters (*Proustite-RXBF floorplan*, section *Spare cells*) and signed
off with the record: 2026-12-24-partition-signoff-620f9d2 and 2026-12-24-top-signoff-620f9d2. The flow of 620f9d2 is
that of release 1.1 with the spares added after the first global placement. Every layout run was made at 8 threads.

First attempts
--------------

The first try placed the sites on the grid nodes nearest a placed cell and let the spares move with the rest. Run at
4 threads on release 1.1's grid databases, the placed DEFs failed the new floorplan items:

.. code-block:: text

   FAIL  rxbf_partition spare clusters complete  36 of 40 ... (spare_32: span 132 um)
   FAIL  rxbf_partition cells within 200 um of a spare cluster 136 of 32611 cells outside, farthest 258.4 um
   FAIL  rxbf_top cells within 200 um of a spare cluster      239 of 10092 cells outside, farthest 331.8 um

Two causes were read from the DEFs. The placement improvement pulled the spare flip-flops along their scan chains up
to 132 um from their clusters, and the cells added after the spares (port buffers, repair buffers, the clock tree)
landed where no cell stood at global placement. The sites are now taken from points along the rows outside the macros
rather than from the cells, each point planned within 150 um, and the clusters are legalized and set ``FIRM`` and
``dont_touch`` once the chains are stitched. A first ``dont_touch`` on the tie cells before their pins were connected
stopped the stage (ODB-0369), and is now set last.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares
   * - Clusters, partition / top
     - none
     - 44 / 45
   * - Farthest cell from a whole cluster, partition / top (final DEFs)
     - n/a
     - 152.3 / 150.9 um (limit 200)
   * - Partition setup / hold at sign-off
     - +0.343 / +0.094 ns
     - +0.315 / +0.088 ns
   * - Top setup / hold at sign-off
     - +0.652 / +0.114 ns
     - +0.804 / +0.112 ns
   * - Workload power, partition / block
     - 38.86 / 170.61 mW
     - 40.44 / 177.83 mW
   * - Static drop at the workload, partition / top
     - 0.056% / 0.480%
     - 0.070% / 0.535%
   * - Register skew across the hierarchy, slow / fast (flat)
     - 0.219 / 0.107 ns
     - 0.235 / 0.120 ns
   * - Flat setup / hold (func, slow / fast)
     - +0.203 / +0.092 ns
     - +0.175 / +0.092 ns
   * - Global routing overflow, partition / top
     - 20 / 6 gcells
     - 40 / 45 gcells
   * - Cell area, partition / top
     - 556,881 / 188,745 um2
     - 572,788 / 201,159 um2

Both sign-off runs gave SIGNOFF PASS (29 and 30 checks):

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   hold/func/fast_1p32V_m40C 0.088202 ns, fifo[1].echo_fifo.write_word[4]$_DFFE_PP_/Q to fifo[1].echo_fifo.memory.memory/A_DIN[4]
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   drop/VDD 0.53475 % (at most 1.12), 6.42 mV at hold8025

Trades against release 1.1
--------------------------

Three figures moved past the bars that this release set itself, and are kept as trades:

- The partition's hold at the fast corner is +0.088 ns against the +0.09 ns held at release 1.1, at an echo FIFO's
  write data pin, where the flow's hold margin for the SRAM inputs (0.1 ns on the flow's timer) binds. The layout
  moved round the spares, and no further repair was run for 0.002 ns.
- Global routing overflows by 40 gcells in the partition and 45 at the top, against at most 20. Detailed routing of
  both levels finished with no violation, and the sign-off's routing check passed. The cause was not traced to a place
  in this run; the clusters add about 40 tied input pins each where they sit.
- Power at the workload rose by 1.57 mW a partition and 7.22 mW for the block, more than the spare flip-flops' clock
  pins explain (about 0.06 mW a level). The sign-off's clock power of the top is 4.59 mW. The rest follows the
  changed placement and wire length (+2.2% in the partition) and was not split further.

The top's setup improved, so the setup margins of both levels stay above +0.30 and +0.50 ns.

Not run
-------

The drop under the spares' own activity is nil by construction (their inputs are tied), and no workload exercises
them. The clock trial and every other project check ran on these layouts as ``make signoff`` runs them; their results
are in the release record, ``runs/2026-12-24-release-1.2.rst``.
