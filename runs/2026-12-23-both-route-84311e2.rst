Both levels through routing
===========================

Run ``2026-12-23-both-route-84311e2`` is the first in which both levels routed, and the one that ``make ci`` repeats. It
ran the whole flow from the plan, after all the changes of the earlier records, at 8 threads, and gave the same figures
twice. The gate passed every item, and so did the early sign-off checks on both placed DEFs and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS, slow / fast (ns)
     - 0.407 / 1.934
     - 0.516 / 2.212
   * - Hold WNS, slow / fast (ns)
     - 0.343 / 0.133
     - 0.376 / 0.125
   * - TNS (ns)
     - 0
     - 0
   * - Gcells over the reserve at global routing
     - 12
     - 24
   * - Router DRC violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Cell area without fillers (um2)
     - 557,373
     - 182,835
   * - SRAM lead, slow (ns)
     - 0.497 to 0.521
     - 0.457 to 0.489
   * - Layout run time, plan to routing
     - 23 s
     - 14 s

The sign-off command's slack, electrical and clock checks were run on the final DEFs of both levels and passed:

.. code-block:: text

   rxbf_partition  figures: period_ns=6.666 setup_slack_ns=0.32677 hold_slack_ns=0.11768
   rxbf_top        figures: period_ns=6.666 setup_slack_ns=0.29869 hold_slack_ns=0.11529

Its register skew was 0.187 ns in the partition and 0.429 ns at the top, with derates, and its port skew 0.102 ns and
0.202 ns. These figures rest on the partition's timing views. The flat checks of *Proustite-RXBF timing* were then run by
hand on the final databases of both levels, in func mode:

.. code-block:: text

   PASS  register skew        0.400 ns over 19348 registers, limit 0.7 ns                     (slow)
   PASS  SRAM clock lead      20 SRAMs 0.458 to 0.522 ns ahead of their level's registers    (slow)
   PASS  register skew        0.144 ns over 19348 registers, limit 0.7 ns                     (fast)
   FAIL  setup                WNS -0.124 ns, TNS -1.570 ns, 20 failing endpoints              (slow)
   FAIL  setup into u_part2   -0.124  path delay   scan_en -> u_part2/chan_stage.chan_out_data[206]$_DFF_P_/SCE

Hold passed flat at both corners (0.343 ns slow, 0.125 ns fast), and setup at the fast corner (2.238 ns). The one miss
is ``scan_en``, which each level bounds to one ``clk`` period from its own port, so the top's wire to partition 2 and
the partition's own tree share a budget that neither level's constraints split. By the partition's view the top has
1.25 ns of slack on the same path, with a slew of 0.83 ns at ``u_part2/scan_en`` that the view does not charge to the
partition's tree. Either a split budget in the constraints or a sharper edge at the partitions' ``scan_en`` pins would
close it. It is open, and shift mode was not run flat.

``make ci`` took 3 minutes 52 seconds. The GDS of both levels was merged (41 MB and 58 MB), but the kit's DRC and LVS
decks, the drop on the grid and the full sign-off run were not run on it.
