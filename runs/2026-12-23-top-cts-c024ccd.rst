Top clock trees, axi_aclk against clk
=====================================

Run ``2026-12-23-top-cts-c024ccd`` built the top's three trees. The ``clk`` tree met the partitions' insertion delay,
and its registers arrived at a mean of 4.48 ns at the slow corner, but the ``axi_aclk`` tree, with 92 registers, came
out shallow:

.. code-block:: text

   clock_mean/clk/slow              4.484
   clock_mean/axi_aclk/slow         0.642

The two clocks share a source and exchange data, so every path from ``axi_aclk`` to ``clk`` missed hold by about
3.8 ns, and hold repair inserted 968 buffers in five passes. Asking the tree builder to let the early tree wait for the
later one (``-latency_for_inputs trees``) changed nothing.

The stage now puts delay cells at the ``axi_aclk`` port, one at a time, until the mean of its registers lies within
0.1 ns of the 60 ``clk`` registers that it exchanges data with. sg13g2_dlygate4sd3_1 delays 0.66 ns at the slow corner
and 0.29 ns at the fast one, the ratio of the ``clk`` tree's buffers, so one chain holds at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (10 delay cells)
   * - ``axi_aclk`` against its ``clk`` partners, slow (ns)
     - -3.84
     - -0.019
   * - The same, fast (ns)
     - -1.70
     - -0.049
   * - Hold buffers
     - 968
     - 730
   * - Setup WNS, slow (ns)
     - 0.337
     - 0.606

The remaining hold buffers are on the ``adc_*`` inputs, whose minimum delay of 0 ns counts from the mean arrival of a
tree 4.5 ns deep. ``tck`` has a tree of its own (146 registers, 0.62 ns).
