Release 1.2, 2026-12-24, layouts of commit 620f9d2
==================================================

Release 1.2 holds the layouts of both levels with spare cells, built by the flow of commit 620f9d2 at 8 threads
(``runs/2026-12-24-spares-1.2.rst``), and the metal-only change path with its first mapping
(``runs/2026-12-24-eco-beam-sat.rst``). The commits between 620f9d2 and the release change the Makefile's release,
frozen and ECO targets, the ECO script and records, and the documents, none of which is an input of a layout stage.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/rxbf_partition.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.315 ns, hold +0.088 ns, 40.44 mW, drop 0.070%
     - 16 min 27 s at ``-j 8``
   * - ``signoff run signoff/rxbf_top.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.804 ns, hold +0.112 ns, 177.83 mW, drop 0.535%
     - 16 min 4 s at ``-j 8``
   * - ``signoff run signoff/rxbf_partition.toml --release``
     - SIGNOFF PASS, 30 checks
     - 17 min 4 s at ``-j 4``
   * - ``signoff run signoff/rxbf_top.toml --release``
     - SIGNOFF PASS, 31 checks
     - 11 min 27 s at ``-j 4``, beside the other runs

At a release of over 10,000 cells the sign-off leaves out the kit's extra DRC rules and does not check metal density,
and says so in a note. With ``--release`` the partition's mutant check counts the design's own bench only, and three
mutants survive it there (``fifo[3].echo_fifo.sram_enable`` stuck at 1, the inverted shift register of channel 4, and
``!code_start`` stuck at 1 in the control group), all above the bars. The partition testbench kills two of them
(run 2026-12-24-partition-bench).

Project checks
--------------

The project's checks of ``make signoff`` ran one by one on the same layouts, at 8 threads, after both sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``scan-shift``, ``xcheck``
     - 21 chains shift at both levels (1,145 flops in each partition chain, 490 in each of the top's ``clk`` chains);
       the cut chain and the unreset start fail as they must
     - 9 s, 15 s
   * - ``flat-timing``, ``clock-skew`` and their bad inputs
     - setup +0.175 ns, hold +0.287 ns slow and +0.092 ns fast; register skew 0.235 ns slow, 0.120 ns fast
     - 13 s, 9 s, 6 s, 6 s
   * - ``check-floorplan``
     - passes, the spare items included (farthest cell 152.3 um in the partition, 150.9 um at the top); fails on the
       bad partition and on the top with cluster ``spare_3`` taken out (262 cells out of reach)
     - 5 s
   * - ``check-cts-gate``, ``check-pin-entry``, ``check-power``
     - each fails on its bad input, as it must
     - 40 s, 108 s, 1 s
   * - ``handoff-readback``, ``check-handoff``
     - 0 failed; every bad view fails
     - 14 s, 25 s
   * - ``chip-route-trial``, ``check-chip-route``
     - routed; the bad abstract fails
     - 2 s, 2 s
   * - ``clock-trial``
     - **fails one item**: global route of the shipped layout 45 gcells over, limit 20; insertion moved +0.042 ns
       beyond the view's change, skew +0.025 ns, trial route 17 gcells over
     - 62 s
   * - ``check-clock-trial``
     - fails on the bad inputs, as it must
     - 0 s
   * - ``release-1.0``, ``release-1.1``
     - both rebuilt from their commits; release 1.1's partition DEF sha256 606645614a06c954, as released
     - 122 s, 160 s
   * - ``frozen``
     - the sign-off's ``frozen`` against release 1.1: 4 of 4 items at each level (ports, pins, pin order, outline)
     - 58 s
   * - ``timer-correlation`` and its bad inputs
     - worst 0.119 ns at the top, 0.111 ns in the partition, within 2% of the period
     - 11 s, 2 s
   * - ``hierarchy-drop``, ``tap-currents`` and their bad inputs
     - 0.756% on ``VDD`` together at 1.25 x, against 2%; taps carry 148.19 mA a rail, the run's 177.83 mW
     - 1 s each

Left out
--------

- ``make THREADS=8 signoff`` was not run as one command from a clean checkout of the release commit. Its parts ran as
  above on the same layouts, which ``make gds views`` had rebuilt at 8 threads with the DEFs of the first build.
- ``.ci/run`` ran on a clean clone of commit 35c28f6, whose content is the release's but for the ECO targets of the
  Makefile, the ECO patch and the documents, none of which ``make ci`` reads: 17 of 17 steps passed in 19 min 14 s,
  beside two sign-off runs of the copy.
- The shift power windows (*Proustite-RXBF power*) were not measured again on these layouts.
- The metal-only change was signed off (SIGNOFF PASS, 30 checks, ``runs/2026-12-24-eco-beam-sat.rst``), but
  ``signoff run --release`` was not run on it.
