Spare cells at lower cost, 2026-12-24, on commit 92b2033
========================================================

The flow of release 1.2 was changed at the causes that *Cost of the spare cells, traced on the release 1.1 and 1.2
layouts* found, and both levels were laid out again at 4 threads. The runs that led here are in *Spare cluster
trials*.

Changes
-------

- The clusters are laid ``FIRM`` before the placement stage's global placement, so that the logic is placed round
  them. Before, they were dropped on a finished placement and the legalizer pushed aside the cells that stood there.
- Sites are taken one by one, each the candidate that reaches the most row points still farther than 150 um from a
  site, from the points at least 30 um from every SRAM and partition and 20 um from every placement blockage. The
  partition went from 44 clusters to 34 and the top from 45 to 37, none of them on the rows along an SRAM's pin edge.
- A cluster lies in four rows of about 27 um, each tie cell in the middle of the cells that it holds.
- Each cluster has a clock gate ``sg13g2_slgcp_1`` ahead of its two flip-flops (``CLK`` on ``clk``, ``SCE`` on
  ``scan_en``). The floorplan check counts it as a kind of its own, and a cluster without it fails (new bad case).
- The ECO stage times hold again on the fast corner's own extraction after its repair, and repairs once more with the
  margin raised by any shortfall. In runs F and H the first repair already left +0.121 and +0.100 ns on that
  extraction, so the second round did not run and is not yet seen to work.

The clock gate was first built with ``GATE`` tied low, so that the spare flip-flops would see no clock edge in the
functional mode. On that layout (run *gate tied low* below) the partition's sign-off failed its ``constrained``
check: 49 scan inputs (``SCD`` of the register after each spare flip-flop) were timed in neither mode, because the
timer takes the gate's output for a constant with ``GATE`` at 0, in shift as well. ``GATE`` is therefore tied high
now, and the spare flip-flops are clocked as in release 1.2. The scan shift through all 25 chains passed on the first
layout, and the four-state reset check gave its four expected results.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Gate tied low (run F)
     - Gate tied high (run H)
   * - Global route overflow, partition (Metal2, 3, 4, 5)
     - 40 gcells (20, 14, 9, 12)
     - 16 (6, 8, 3, 4)
     - 13 (7, 7, 2, 4)
   * - Global route overflow, top (Metal2, 3, 4, 5)
     - 45 gcells (12, 11, 2, 31)
     - 17 (4, 5, 2, 15)
     - not reached, see below
   * - Global route wire length, partition / top
     - 2,373,502 / 1,738,933 um
     - 2,371,240 / 1,710,165 um
     - 2,365,523 / -
   * - Tie nets, partition: count, mean and longest half perimeter
     - 264, 29.6 and 52.6 um
     - 238, 10.8 and 23.7 um
     - same cells
   * - Spare cell area, partition / top
     - 14,530 / 14,860 um2
     - 12,523 / 13,628 um2
     - 12,523 / -
   * - Farthest cell from a whole cluster, partition / top
     - 152.3 / 150.9 um
     - 161.2 / 161.1 um
     - 162.4 / -
   * - Partition hold at the fast corner, flow / sign-off
     - +0.092 / +0.088 ns
     - +0.121 / +0.121 ns
     - +0.100 / +0.101 ns
   * - Partition setup at the slow corner, flow / sign-off
     - +0.302 / +0.315 ns
     - +0.302 / +0.393 ns
     - +0.195 / +0.287 ns
   * - Partition workload power, sign-off, summed from ``instances.tsv`` (spare cells in it)
     - 40.44 mW (0.586 mW)
     - 39.14 mW (0.086 mW)
     - 39.88 mW (0.660 mW, of it 0.211 mW in the clock gates)
   * - ``make clock-trial``
     - fails the shipped view's global route (45 gcells)
     - shipped view 17 gcells, passes; trial view 26 gcells, fails
     - not run
   * - ``make check-floorplan``
     - (no clock gate to count)
     - passes; all three bad layouts fail
     - partition passes

Run F is the layout of the flow with ``GATE`` tied low, run H the same flow with ``GATE`` on the tie-high net. The
partition's sign-off of run F passed every check that finished (design, size, structure, placement, equiv, grid,
crossings, antenna, coverage, macros, bench, routing, lvs, parasitics, electrical, corners, slack, rtl, clocks,
exceptions, sdc, power, ir, drc) except ``constrained``, and was stopped before gatesim and mutants.

The spare flip-flops behind their gates, slow corner, final databases: in the partition of run H they arrive 0.025 ns
before the mean of its 4,492 registers and 0.118 ns early to 0.036 ns late against the nearest register (worst
``spare_10_sdfrbpq_1_1`` against ``lane[1].datapath.product0[8]``, 12.3 um away). At the top of run F they arrive
0.015 ns before the mean of 1,380 registers and 0.033 ns early to 0.078 ns late against the nearest one (worst
``spare_2_sdfrbpq_1_0`` against ``u_sequencer.delay0_enable``, 34 um away).

The partition's sign-off of run H passed 28 checks, ``constrained`` (19 of 19 items), ``clocks``, ``structure``,
``equiv``, ``gatesim``, ``mutants``, ``power``, ``ir``, ``drc`` and ``lvs`` among them, and failed ``record`` alone,
because 9,268 endpoints are excepted against the 9,240 recorded for release 1.2:

.. code-block:: text

   SIGNOFF FAIL rxbf_partition (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   fail excepted_endpoints: 9268, recorded as 9240 (within 0.02)
   power_mw=39.88 setup_slack_ns=0.28742 hold_slack_ns=0.10075

Its clock power is 7.03 mW and its sequential power 17.63 mW, against 7.49 and 17.77 mW at release 1.2.

What is open
------------

- Run H stopped at the top's clock tree stage, on a clock window: the lead of ``u_sequencer.u_delay0.memory`` at the
  slow corner came out 0.577 ns against the window's 0.55 ns, on the partition views of run H. Every other window
  passed. The top's global route of run H was not reached.
- The clock trial's trial view overflowed by 26 gcells on run F, at the top's spot T1 (18 gcells, the west end of
  ``u_delay1``), which held 16 to 18 gcells in every layout with spares, against 5 at release 1.1.
- The power saving of a shut gate (0.57 mW of spare cells a partition between runs H and F, an estimate across two
  layouts) is not taken, since the sign-off's ``constrained`` check refuses it. The open gates cost 0.21 mW a
  partition themselves. The partition's setup at sign-off fell to +0.287 ns in run H (+0.315 ns at release 1.2).
- The top's sign-off, ``make scan-shift`` and the four-state check on run H, and the equivalence of run H, were not
  run.
