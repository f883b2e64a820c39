Partition clock tree, first builds
==================================

Run ``2026-12-23-partition-cts-c024ccd`` built the partition's tree from the placed block, with the SRAM clock pins off
the net, and compared three settings of the buffer distance. It decided the tree settings and the way the SRAMs are
clocked early.

With a buffer distance of 160 um the tree builder repeated the trunk so often that the tree grew 20 to 25 levels deep:

.. code-block:: text

   Created 1118 clock buffers.  Path depth 20 - 25
   Latency 2003.3 - 2078.9 ps, skew 75.6 ps, largest slew at a register 81.8 ps

Without a distance the tree had 9 levels and 744 buffers, and a latency of 1.52 to 1.62 ns with 94 ps of skew. At
200 um it had 1,026 buffers, a latency of 1.60 to 1.66 ns and 66 ps of skew. The kit's notes ask for a distance at the
root, so 200 um, the upper end of what served there, was kept. It costs 282 buffers against no distance and halves
nothing else, but it bounds the trunk's wires.

The same build read the ports against an ideal clock, because the constraints had been read before the tree. Every
output missed by about the tree's latency:

.. code-block:: text

   chan_out_data[179] (output)             2.97    3.62   -0.66 (VIOLATED)

The stage now reads the constraints again with ``::clock_tree_built`` set, so that the port budgets count from the
registers' mean arrival. The SRAMs were then hung on the tree net nearest to a lead of 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ports against an ideal clock)
     - After
   * - Setup WNS, slow (ns)
     - -0.66
     - 0.475
   * - Hold WNS, fast (ns)
     - -1.50
     - 0.100
   * - SRAM lead, slow / fast (ns)
     - 
     - 0.459 to 0.491 / 0.20 to 0.22
   * - Hold buffers
     - 
     - 411

The tree of 160 um was not carried on to routing, and the lead was not yet checked after routing in this run.
