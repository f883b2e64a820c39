Top clock tree built for the floorplan, 2026-12-24, flow of commit 00cd31d
==========================================================================

On three layouts in a row the top's ``clk`` tree had grown (insertion 3.55, 4.31 and 4.83 ns at slow), with the
register skew across the hierarchy at 0.455, 0.516 and 0.611 ns and global routing 15, 15 and 86 gcells over, each time
after a small change of the partition's views. This run traces that to what the tree builder was given, replaces the
builder's handling of the partitions with a spine that the clock tree stage builds, and shows that the new tree holds
when the partition's view changes.

Cause
-----

The builder took each partition's ``clk`` pin as a sink whose insertion is the view's longest clock path (1.69 ns at
slow) and balanced the top's 1,380 registers against it. It made up that latency with chains of fanout-one buffers,
many of them ``sg13g2_buf_1`` (524 tree buffers, 37 levels), and hung the four pins themselves on trunks 2.9 to 3.1 ns
long that it had also padded. A trial of the release 1.0 flow's tree stage alone, on the release's own placement,
shows the gain: with the partition's view made 30% heavier on ``clk`` and 0.1 ns longer in insertion
(``scripts/trial_partition_view.py``), the builder's latency went from 2.77 to 4.55 ns to 3.43 to 5.33 ns, and the
mean of the top's registers from 4.481 to 5.307 ns. A change of 0.1 ns in the view moved the tree by 0.83 ns.

On the release layouts the worst top setup path launched from ``u_core_reset.stage2`` at 5.08 ns through 37 cells and
was captured at ``u_part0``'s pin at 2.80 ns through 25. With the derates of 1.05 and 0.95, those unshared paths cost
it 0.36 ns (``make setup-paths``, derate cost less the reconvergence credit).

Design
------

``flow/top/cts.tcl`` now builds the tree in these steps.

1. The partitions' ``clk`` pins and the table SRAMs come off the clock, and the builder builds the trees of the top's
   own registers only, with repeaters every 600 um (the top's tree spans 4.6 mm from the port).
2. The stage builds a spine for the partitions: an H-tree of ``sg13g2_buf_16`` along the north strip, from a root at
   the port, a trunk to the middle of the four pins and a branch to the middle of each pair, with an ``sg13g2_buf_8``
   beside each pin. Each copy sees five cells and equal wire.
3. The partitions' registers arrive at the pin plus the view's longest clock path, less the spread of their own
   registers, which ``flow/partition/sinks.tcl`` writes from the partition's final layout (``clock_sinks.tcl``, 4,492
   registers from 1.546 to 1.694 ns at slow, measured without the port driver as the views are).
4. A chain of delay cells and trim buffers goes ahead of the top tree's root or, when the top's tree is the later
   one, ahead of the spine's root, until the mean of the top's registers meets the partitions' mean. ``axi_aclk`` gets
   a chain of its own aimed at the middle of its 93 ``clk`` registers.
5. Both chains are set on the extraction of trial routes, whose wires are taken out again: placement parasitics read
   the top's tree about 0.3 ns early and global routes about 0.15 ns late. On the first two trial routes, subtrees
   that end earlier than their latest sibling by more than 0.1 ns (0.05 ns the second time) are delayed, never past
   their aim. The table SRAMs are hung after the first balancing, each behind a buffer at its tree net.
6. The stage judges the clock windows on a trial route of the saved database: SRAM leads 0.20 to 0.55 ns at slow,
   pairs within 0.25 ns, the top's register skew within 0.5 ns.

The floor of the insertion is the partition's own longest clock path plus the spine's delay to the farthest copy,
counted from the spine's root: 0.823 + 1.712 = 2.535 ns at slow on this layout (the pin's slew sets the view's
figure, and the port's wire to the root, 0.038 ns, is left out). The latest ``clk`` register arrives at 2.615 ns,
0.080 ns above it.

Trials on the way
-----------------

Every attempt was judged on the top rebuilt through the ECO stage and on ``make clock-trial``.

.. list-table::
   :header-rows: 1

   * - Change
     - What it showed
   * - Spine and one delay chain set on placement parasitics (first version)
     - The routed top registers came out 0.3 to 0.4 ns later than aimed, and ``axi_aclk`` 0.3 ns late on the pairs
       (eco window 0.309 against 0.30). Chains moved onto trial routes.
   * - Subtree balancing on every trial route
     - It chased its own steps: 2, 9, 4 and 5 early subtrees on successive routes and an ``axi_aclk`` gap of 0.73 ns.
       Balancing limited to the first routes, never past the aim.
   * - Top rebuilt on the new partition abstract (placement changed)
     - The top's tree alone was 0.10 to 0.13 ns later than the partitions with no chain at all. The spine may now take
       the chain.
   * - Table SRAMs hung after the chains
     - One SRAM pin's wire on a tree net made that net's registers 0.27 ns later (skew 0.224 to 0.492 ns on the trial
       route). SRAMs now hang behind a buffer at their net, after the first balancing.
   * - Repeaters every 400 um
     - Skew 0.175 ns, but the trial view moved it by +0.109 ns.
   * - Repeaters every 800 um
     - The SRAM hanging found spine nets (leads up to 1.27 ns). Hanging kept to the top's own tree.
   * - Repeaters every 600 um, nets ranked by where the SRAM pin lands behind its buffer
     - Adopted.
   * - Top sign-off setup on the new abstract
     - Flat timing found ``scan_en`` to ``u_part3`` 0.037 ns over its bound of one period, which the partition's view
       reads 1.7 ns too well. The top's layout stages now hold their half of the bound to the partitions' pins
       (``constraints/rxbf_top_layout.sdc``); sign-off and hand-off keep the whole.

Results
-------

Release 1.0 is the release's own layout rebuilt from commit c3a1be4 (``make release-1.0``), measured by
``scripts/clock_tree_report.tcl`` (``make clock-report``) and the flat scripts.

.. list-table:: ``clk`` at slow unless marked (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Insertion, latest register
     - 5.033
     - 2.615
   * - Partition ``clk`` pins, latest and spread
     - 3.062, 0.164
     - 0.861, 0.029
   * - Top's own register skew, slow / fast
     - 0.611 / 0.237
     - 0.136 / 0.107
   * - Register skew across the hierarchy, flat, slow / fast
     - 0.611 / 0.237
     - 0.219 / 0.107
   * - Table and partition SRAM leads, flat, slow
     - 0.320 to 0.560
     - 0.421 to 0.560
   * - Worst ``clk`` to ``axi_aclk`` pair, flat, slow / fast
     - 0.121 / 0.054
     - 0.095 / 0.054
   * - Tree cells of the builder
     - 524 (37 levels)
     - 310 (13 levels), 9 spine cells, 38 chain, balance and tap cells
   * - Gcells over capacity at global routing
     - 86
     - 6
   * - Top sign-off setup / hold, timing group (ns)
     - 0.348 / 0.110
     - 0.652 / 0.114

The trial view (``make clock-trial``: ``clk`` pin capacitance times 1.3, every clock arc 0.1 ns later) rebuilt the top
through the ECO stage in a folder of its own.

.. code-block:: text

   figure                         shipped     trial     moved
   insertion/slow                   2.615     2.667    +0.052
   hierarchy_skew/slow              0.219     0.164    -0.055
   top_skew/slow                    0.136     0.152    +0.016
   PASS  insertion/slow moved +0.052 ns, -0.048 ns beyond the view's own change, limit 0.10 ns
   PASS  hierarchy_skew/slow moved -0.055 ns, -0.055 ns beyond the view's own change, limit 0.10 ns
   PASS  top_skew/slow moved +0.016 ns, +0.016 ns beyond the view's own change, limit 0.10 ns
   PASS  global route on the shipped view: 6 gcells over capacity, limit 20
   PASS  global route on the trial view: 11 gcells over capacity, limit 20

Top setup margin
----------------

``make setup-paths`` lists the top's 20 worst setup paths at slow from the flow's timer, with both clock paths. The
derate cost is the late launch clock and the early capture clock against their nominal delays, less the reconvergence
credit; for an input the launch column holds the input delay.

.. list-table:: Worst setup paths, flow's timer at slow (ns)
   :header-rows: 1

   * - Path
     - Release 1.0: slack, launch (cells), capture (cells), derate cost
     - This run
   * - ``u_core_reset.stage2`` to ``u_part0``
     - 0.307, 5.075 (37), 2.796 (25), 0.363
     - 0.684, 2.676 (16), 0.818 (6), 0.170
   * - ``u_core_reset.stage2`` to ``u_part3``
     - 0.404, 5.075 (37), 2.753 (25), 0.289
     - not among the 20 worst
   * - ``u_apod0`` SRAM to its read registers, worst
     - 0.543, 4.492 (34), 4.416 (37), 0.316
     - 0.650, 2.226 (13), 2.429 (17), 0.141
   * - Mean derate cost of the 20 worst
     - 0.348
     - 0.145

The worst path of the new layout is the ``apod0`` table SRAM's read into its registers (0.650 ns), then the core
reset into ``u_part0`` (0.684 ns). The sign-off's timing group gave +0.652 ns at slow with hold +0.114 ns at fast on
the same layout. The partition is unchanged, byte for byte, so its sign-off setup and hold stand (see the sign-off
runs of this release).

Not checked
-----------

The trial view moves the partition's timing model only. The partition's own layout and its flat timing were not
rebuilt for it. The chains and balancing rest on trial routes of the clock tree stage, which differ from the final
routes by up to 0.05 ns in the gaps and 0.03 ns in the top's skew on this layout. The flow's timer reads the top's
setup within 0.01 ns of the sign-off here, and the derate cost is an estimate from the flat 5% derates.
