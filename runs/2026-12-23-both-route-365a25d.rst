Drop fixes, timer correlation and clock balance, 2026-12-23, flow of commit 365a25d
====================================================================================

Both levels were rebuilt from synthesis (``make THREADS=8 gds images views-partition``, about two minutes) with the
drop fixes of *Proustite-RXBF power* (section *Hot spots and fixes*), the extraction of *Proustite-RXBF timing*
(section *Timer correlation*) and the top's clock windows. The layouts before are the signed-off ones of commit 7c9e3ff,
rebuilt by the flow of commit 1685676 in this machine's build folder, whose whole sign-off runs repeated the recorded
figures exactly.

Cause and fix
-------------

The partition's drop sat in the via stacks from the rails to TopMetal1 and at the two ends of band A, where the rails
run about 45 um to their first strap of one net. Eight cuts a via layer and placement blockages of 50% density over the
60 um at each end of band A halved it. The placement left the rows under the blockages empty (469 and 754 cells
before, 1 and 0 after), not half full as their density asks. A trial with full blockages gave another layout, which was
not taken further, and a way to keep the rows half full (the blockages taken off before legalization) was not tried.
The top's drop sat along its TopMetal2 straps, which now are 10 um wide.

A first build with 6 um TopMetal1 straps and eight-cut stacks at the top too left 30 gcells over capacity at global
routing (37 tracks) and 0.220 ns of setup slack at the route stage, against 5 gcells and 0.606 ns without them. Both
were taken out again.

The new extraction (via resistances of the LEF, capacitance scaled per corner) made the top's routed ``clk`` tree
0.35 ns slower at slow than its placement estimate, and the ``clk`` to ``axi_aclk`` pairs came out at -0.297 ns, against
-0.055 ns at the clock tree stage. The route stage now balances ``axi_aclk`` again on the global routes (three delay
cells), and the balance counts every ``clk`` register that exchanges data with ``axi_aclk`` (93, where the tree stage
counted 60 because it kept only the worst path to each endpoint). The flat timing scales its parasitics to the corner as
well. The clock windows gate of the tree stage then failed the first builds twice: two table SRAMs led by 0.596 and
0.617 ns at slow, because the hanging aimed at the mean of all registers and the repairs after it added up to 0.08 ns.
The hanging now aims at the mean of the top's own registers, which the flat check judges, at 0.40 ns.

.. code-block:: text

   clock windows: the table SRAMs' leads, the clk to axi_aclk pairs and the top's register skew
   PASS  u_sequencer.u_apod0.memory clock lead at slow        0.444 ns, window 0.20 to 0.55 ns
   PASS  clk to axi_aclk pairs at slow                        -0.055 ns, window -0.20 to 0.20 ns
   PASS  top register skew at slow                            0.158 ns, window 0.00 to 0.30 ns
   clock trees: axi_aclk 4.394 ns, the middle of its 93 clk registers 4.401 ns at slow, after 3 delay cells (global_routing)
   PASS  clk to axi_aclk skew                     worst -0.197 ns over 246 register pairs, limit 0.3 ns
   PASS  SRAM clock lead                          20 SRAMs 0.378 to 0.560 ns ahead of their level's registers

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (7c9e3ff)
     - After (365a25d)
   * - Partition, route stage: setup slow / hold fast (ns)
     - 0.303 / 0.119
     - 0.249 / 0.103
   * - Top, route stage: setup slow / hold fast (ns)
     - 0.667 / 0.121
     - 0.563 / 0.131
   * - Gcells over capacity, partition / top
     - 13 / 13
     - 20 / 15
   * - Router violations, partition / top
     - 0 / 0
     - 0 / 0
   * - Cell area, partition / top (um2)
     - 554,780 / 192,283
     - 556,832 / 194,065
   * - Wire length, partition / top (um)
     - 1,760,049 / 1,435,762
     - 1,764,753 / 1,446,651
   * - Flat setup / hold WNS (ns)
     - 0.152 / 0.091
     - 0.203 / 0.089
   * - Register skew slow / fast (ns)
     - 0.505 / 0.231
     - 0.516 / 0.207
   * - Worst ``clk`` to ``axi_aclk`` pair slow / fast (ns)
     - -0.174 / 0.158
     - -0.197 / 0.033

The flow's route-stage slack of both columns is read by its own timer, whose extraction changed in between, so the two
columns of the first two rows are not read alike. The flat figures of both columns come from this commit's flat scripts.
The sign-off figures are in *Proustite-RXBF power* and in the sign-off record of the same commit.

Not checked
-----------

Metal5 straps over the bands and a spreading of clock buffers were not built (*Proustite-RXBF power* gives the reasons
and the counts). The top's ``clk`` tree came out 0.54 ns longer at the tree stage than before, mostly through the
partition's new timing view (*Proustite-RXBF timing*, section *Latest results*), and why the tree builder answers the
view so strongly was not traced. The clock windows gate bounds the SRAM leads and the skew at the tree stage, but not
the final pairs, which the route stage balances again and now judges at the flat limits.
