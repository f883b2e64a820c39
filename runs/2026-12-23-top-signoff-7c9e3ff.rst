Top sign-off, 2026-12-23, flow of commit 7c9e3ff
================================================

The top's whole sign-off run (``signoff run -j 8 signoff/rxbf_top.toml``) ran three times. Each miss was mended in the
flow or the constraints, never by a waiver, and the layout was rebuilt from synthesis each time
(``make THREADS=8 gds images``, run 2026-12-23-both-route-7c9e3ff for the last). The partition under it is the one of
run 2026-12-23-partition-signoff-b37bb14, whose DEF, views and GDS stayed the same files.

.. list-table::
   :header-rows: 1

   * - Run (layout of commit)
     - Verdict
     - Failing classes, with counts
     - Mended by
   * - 1 (b37bb14)
     - SIGNOFF FAIL, 27 checks passed
     - ``structure``: 10 unread AXI inputs; ``antenna``: 6 nets into partition pins (ratio up to 324 against 200);
       ``electrical``: 14 ``RESET_B`` pins at 3.27 ns slew behind one buffered tie cell
     - Commit 42d5c8f: a diode beside each partition input that the top drives, one tie cell a tied pin, port buffers
       kept through the repairs, the ``axi_aclk`` port's 12 loads shared among buffers (a fanout miss that the first
       fixes brought out); commit 7c9e3ff: the unread inputs listed under ``[[allow]]`` with their reason
   * - 2 (24540c0)
     - SIGNOFF FAIL, 29 checks passed
     - ``slack``: setup -0.065 ns at the slow corner, ``u_part2/status_range[13]`` to the flags clock gate, through
       wires at 1.4 ns slew (the flow's timer gave +0.35 ns on the same path)
     - Commit b7df698: the top's repairs work to a slew of 1 ns. A removal miss of 0.012 ns on ``axi_aresetn`` in
       shift mode at the fast corner then showed in a partial run, mended in commit 7c9e3ff by bounding that reset in
       shift mode like the others, since the tester holds it still
   * - 3 (7c9e3ff)
     - SIGNOFF PASS, 30 checks passed, 15 minutes 25 seconds
     - none
     - figures written to ``runs/signoff.csv`` with ``--record``

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: unread inputs that are listed: 10
   PASS  antenna      1 of 1 items passed
   PASS  slack        48 of 48 items passed
           note: timed by the project's Liberty views as given, not flat: rxbf_partition
   PASS  electrical   19 of 19 items passed
   PASS  power        5 of 5 items passed
           note: each rxbf_partition counts with the 38.96 mW of its own run
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2; VSS over its 6 pin shapes on TopMetal2
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: power_mw=172.57 setup_slack_ns=0.5704 hold_slack_ns=0.11708 cell_area_um2=1.9228e+05 die_area_um2=6.9967e+06
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The drop at the workload is 9.067 mV (0.756% of 1.2 V) at the top, fed at its six taps a rail, and 1.351 mV (0.113%)
in the partition: 0.869% together, and 1.09% scaled to 1.25 times the workload (static drop is linear in the current;
the scaled figure is an estimate, not a run). Setup slack in sign-off is +0.570 ns at the top and hold +0.117 ns;
the flow's own final report gave +0.667 ns and +0.121 ns.

Flat timing and clock skew across both levels (``make flat-timing clock-skew``) passed every item on these databases:
setup WNS 0.303 ns and hold WNS 0.120 ns over both modes and corners, register skew 0.455 ns (slow), worst ``clk`` to
``axi_aclk`` pair 0.120 ns, SRAM leads 0.340 to 0.537 ns. *Proustite-RXBF timing*, section Latest results, has the
tables.
