Top routing, partition nets through the north strip
===================================================

Run ``2026-12-23-top-route-c024ccd`` was the first global route of the top. It stopped before detailed routing:

.. code-block:: text

   global route: 6652 gcells over capacity, worst slack -0.202 ns; stopping before detailed routing
   3% of the die asks for more than detailed routing can fill, up to 279% near (2649.6, 1281.6) um.

The overflow was upright in the three channels between the partitions, from y = 1000 um to 1300 um, and along the
north strip. The nets in the channels ran from one partition's ``chan_out_*`` pin to the next one's ``chan_in_*``, each
through a buffer in the north strip:

.. code-block:: text

   net _0828_:   u_part0/chan_out_data[41]  (1128 852)   rebuffer4677/A  (1132 1332)
   net net4609:  rebuffer4677/X             (1131 1331)  u_part1/chan_in_data[41]  (1149 852)

The partition drove its output pins from the registers themselves and took its inputs on long internal wires, so the
top's repairs buffered these nets and found rows only in the north strip, 480 um away. Every port of both levels now
gets a buffer right after global placement, and the partition's timing views carry those buffers. The paths between
neighbours then met hold by 0.6 ns at the fast corner with no cell at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After port buffers
   * - Gcells over capacity
     - 6,652
     - 8,451
   * - Nets between neighbours through a cell of the top
     - buffered in the north strip, as ``_0828_``
     - 0 of 690 (in the last run)
   * - Setup WNS at global routing, slow (ns)
     - -0.202
     - -0.559

The channels were cleared, but the overflow in the north strip grew, which the next record follows up.
