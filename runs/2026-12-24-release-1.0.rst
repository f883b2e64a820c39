Release 1.0, 2026-12-24
=======================

Release 1.0 is the commit whose message begins with "Release 1.0". Its layouts are those of the flow of commit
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

``.ci/run`` and ``make signoff`` are run on a clean checkout of the release commit after it lands, one after the other,
and recorded here by the next commit.
