Release 1.1, 2026-12-24
=======================

Release 1.1 is the commit whose message begins with "Release 1.1". Its layouts are those of the flow of commit
00cd31d: the partition's final DEF is byte for byte release 1.0's, and the top was laid out again with the clock tree
of run 2026-12-24-top-clock-00cd31d and against the partition's new abstract (run 2026-12-24-abstract-routing). This
record holds the whole sign-off runs on those layouts, the sign-off command's release runs, and the two runs from a
clean checkout of the release commit that the release asks for.

Sign-off runs
-------------

``signoff run --record`` ran once at each level, the partition first (``--out build/signoff/LEVEL``, 12 threads), in
32 minutes together. Both gave SIGNOFF PASS, and ``runs/signoff.csv`` holds their figures.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 399 s
   PASS  drc          3 of 3 items passed, 920 s
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 80 s
   PASS  ir           2 of 2 items passed, 300 s
   PASS  drc          3 of 3 items passed, 1007 s
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Main figures against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Partition setup / hold (ns)
     - 0.343 / 0.094
     - 0.343 / 0.094
   * - Top setup / hold (ns)
     - 0.348 / 0.110
     - 0.652 / 0.114
   * - Top ``clock_latency_ns`` / ``clock_skew_ns``
     - 4.829 / 0.628
     - 2.506 / 0.132
   * - Workload power, partition / whole block (mW)
     - 38.86 / 171.62
     - 38.86 / 170.61
   * - Drop at the workload, partition / top
     - 0.056% / 0.524%
     - 0.056% / 0.480%
   * - Top cell area (um2)
     - 195,904
     - 188,745
   * - Partition mutants, all and control draws
     - 93.3% / 95%
     - 96.7% / 100% (the partition testbench counts)

Release runs
------------

``signoff run --release`` then ran once at each level on the same layouts, the partition first
(``--out build/release/LEVEL``, 12 threads), in 15 minutes together. Both gave SIGNOFF PASS with every check that the
whole runs make and the record of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxbf_top: 31 passed; not applicable: frozen, rebuilt, faults

Every item passed. The release runs say what they left out, and it stands here as unchecked:

- The kit's extra DRC rules were not run at either level, because a release of over 10,000 cells leaves them out.
- Metal density was not checked, and the block holds no metal fill.
- The partition's rtl check rests on 20,000 random cycles for 478 of its 14,895 compare points (equivalence proves the
  same netlist against its synthesis).
- A release run counts only the testbench through the top, not the partition's own, so its partition mutants are 28 of
  30 and 19 of 20 with three survivors, where the whole run counts 29 of 30 and 20 of 20 with one.

The project's own checks
------------------------

Run on the same layouts before the release commit: flat timing and skew (every item PASS, skew 0.219 / 0.107 ns),
timer correlation (worst 0.110 ns at the partition, 0.046 ns at the top), the drop across the hierarchy (0.652% /
0.670% at 1.25 times), the tap currents (142.17 mA a rail, the run's power over 1.2 V), the hand-off read-back and its
bad views, the chip route trial and its bad abstract, the route stage's stop on a covered partition pin, the clock
trial and its bad inputs, the frozen check against release 1.0 (run 2026-12-24-frozen-00cd31d), and the shift power of
*Proustite-RXBF power*. ``make signoff`` from a clean checkout ran them all again, below.

Clean checkout
--------------

A clean clone of the release commit 7b8dc2c in ``/tmp/ci`` (``git clone``, with ``build/`` a plain folder) ran
``.ci/run`` with an empty environment (``env -i PATH=... CI=true HOME=``) and then ``make THREADS=8 signoff`` in the
same clone:

.. code-block:: text

   ci: 17 passed, 0 failed                                       11 min 38 s
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   clock trial: every item passed
   frozen: rxbf_partition final DEF equals release 1.0's, sha256 606645614a06c954
   PASS  frozen       4 of 4 items passed, 18 s
   make signoff: exit 0, no project check failed                 39 min 56 s

Every project check of ``make signoff`` passed: scan shift and the four-state check, flat timing and skew with their
bad inputs, the floorplan check (``top_utilization`` pending), the clock windows gate, the route stage's stop on a
covered partition pin, the power scripts, the timer correlation, the drop across the hierarchy, the tap currents, the
hand-off read-back with its bad views, the chip route trial with its bad abstract, the clock trial with its bad inputs,
release 1.0 rebuilt from its commit and the frozen check against it. The final DEFs and GDS of both levels equal byte
for byte the ones that the sign-off runs above judged, and the clock trial repeated its figures exactly. The lock
check is not applicable in a clone outside the project's own folder, where the specification's locked limits are not
beside it; ``signoff lock`` passed in the project's folder.
