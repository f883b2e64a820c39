Release 1.0, 2026-12-24
=======================

Release 1.0 is commit c3a1be4 (its message begins with "Release 1.0"). Its layouts are those of the flow of commit
4103ec5, which it rebuilds byte for byte. This record holds the sign-off command's release runs on those layouts and the two runs from a clean checkout of
the release commit that the release asks for.

Release runs
------------

``signoff run --release`` ran once at each level on the release layouts in this machine's build folder, the partition
first (``--out build/release/LEVEL``). Both gave SIGNOFF PASS, with every check that the whole runs make and the record
of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxbf_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Items of the release runs
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - lock, design, size, structure, placement
     - 2, 14, 2, 6, 3 of as many
     - 2, 14, 2, 7, 3 of as many
   * - bench, coverage, mutants, gatesim, crossings
     - 15, 3, 2, 24, 3
     - 17, 3, 2, 24, 8
   * - equiv, rtl
     - 6, 7
     - 6, 6
   * - parasitics, corners, electrical, slack
     - 3, 12, 19, 42
     - 3, 12, 19, 45
   * - clocks, exceptions, sdc, constrained
     - 10, 3, 20, 19
     - 22, 3, 22, 19
   * - grid, antenna, macros, routing, power, ir
     - 7, 1, 7, 6, 3, 2
     - 7, 1, 15, 6, 5, 2
   * - drc, lvs
     - 3, 10
     - 3, 12
   * - levels, goals, record
     - not applicable (no hardened block inside), 1, 17
     - 1, 5, 18
   * - frozen, rebuilt, faults
     - not applicable: nothing is frozen, no committed view is listed, no fault is listed
     - same

Every item passed. The release runs say what they left out, and it stands here as unchecked:

- The kit's extra DRC rules were not run at either level, because a release of over 10,000 cells leaves them out.
- Metal density was not checked, and the block holds no metal fill.
- The partition's rtl check rests on 20,000 random cycles for 478 of its 14,895 compare points (equivalence proves the
  same netlist against its synthesis).

The project's own open item, ``top_utilization`` in ``signoff/pending``, is not among the command's checks, so its
verdict does not show it. It stays open (the README gives its figure and cause).

From a clean checkout
---------------------

Two fresh clones of commit c3a1be4 ran one after the other on this machine, each with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
     - Time
   * - CI
     - ``env -i PATH=... CI=true HOME= bash .ci/run``
     - exit 0, ``ci: 15 passed, 0 failed``
     - 549 s (9 min 9 s), 02:21 to 02:31 UTC
   * - Whole sign-off
     - ``make THREADS=8 signoff``
     - exit 0, SIGNOFF PASS at both levels, every project check passed
     - 1,829 s (30 min 29 s), 02:31 to 03:01 UTC

.. code-block:: text

   ci: 15 passed, 0 failed
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   scan_shift: 3 passed, 0 failed
   PASS  setup                                    WNS 0.203 ns, TNS 0.000 ns, 0 failing endpoints
   PASS  register skew                            0.611 ns over 19348 registers, limit 0.7 ns
   PASS  VDD: top's worst 6.290 mV and partition's own 0.580 mV, together 6.870 mV, 8.588 mV = 0.716% at 1.25 times
   handoff read-back: 0 failed

The final DEF and GDS of both levels in each clone equal those in this machine's build folder byte for byte, so both
runs judged the release layouts. The whole sign-off ran without ``--record``, and its record check found every figure
within 2% of ``runs/signoff.csv``. The project's checks after it were, in order: scan shift, four-state check, flat
timing, clock skew and the bad inputs of both, floorplan check (``top_utilization`` pending), clock windows gate,
power scripts, timer correlation and its bad inputs, drop across the hierarchy and its bad input, tap currents and their
bad inputs, and the read-back of the hand-off views and its bad views. The FAIL lines of the log belong to the
bad-input cases, each of which failed as it must. The lock check had nothing to compare in a clone outside the
project's own folder, and is not applicable there.
