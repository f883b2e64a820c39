Release 1.3, 2026-12-24
=======================

Release 1.3 cuts the block's workload power with clock gates in the RTL, lays the spare cells out again at the causes
of release 1.2's overflow, and holds release 1.2's outline and pins. Its layouts are built by the flow of commit
8b53bc7 at 8 threads; the partition's final DEF (sha256 457937fb2a857014) is byte for byte that of commit df30a15, on
which its sign-off ran. The runs of the release are recorded here; the records of the steps are *Workload power of
releases 1.1 and 1.2 traced*, *Cost of the spare cells, traced*, *Spare cells at lower cost*, *Clock gates of release
1.3*, *Clock gate testbenches* and *Shift power of release 1.3*.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/rxbf_partition.toml --record`` (2026-12-24-partition-signoff-df30a15)
     - SIGNOFF PASS, 29 checks; setup +0.486 ns, hold +0.100 ns, 32.39 mW, drop 0.053%
     - 13 min 56 s at ``-j 12``
   * - ``signoff run signoff/rxbf_top.toml --record`` (2026-12-24-top-signoff-8b53bc7)
     - SIGNOFF PASS, 30 checks; setup +0.676 ns, hold +0.102 ns, 145.01 mW, drop 0.500%
     - 16 min 39 s at ``-j 10``, beside other runs
   * - ``signoff run signoff/rxbf_partition.toml --release``
     - SIGNOFF PASS, 30 checks
     - not recorded
   * - ``signoff run signoff/rxbf_top.toml --release``
     - SIGNOFF PASS, 31 checks
     - not recorded

The two ``--release`` runs were still running when this record was first written (commit 10c663b). Their verdicts
are taken from the message of the release commit aff85da, which gives SIGNOFF PASS at both levels with 30 checks for
the partition and 31 for the top. The README of commit 86ca98a refers to this record for them and gives no figures of
its own. Neither source names the runs or gives their times, or says which checks the command left out at this size.

The top with BEAM_SAT mapped in metal (commit 4555ead, run 2026-12-24-eco-beam-sat-1.3) passed the same command in its
own configuration, ``signoff run signoff/rxbf_top_eco.toml --release``, with SIGNOFF PASS and 31 checks in 7 min 55 s at
``-j 12``. The verdict is from the message of commit 4555ead and the README of commit 86ca98a, and the time from the
run record *BEAM_SAT on the release 1.3 top*. That run judged the changed top, not the release's own top.

A first ``signoff run ... --release --record`` of the top was refused by the command (a release compares with the
record, so the record is written in a run of its own). The partition's figures were recorded a second time by
``signoff run ... --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc`` on the same
layout, after the first record had been overwritten in the working copy; the figures were the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Workload power, partition / top's own / block (mW)
     - 40.44 / 16.08 / 177.83
     - 32.39 / 15.46 / 145.01
   * - Partition setup / hold at sign-off (ns)
     - +0.315 / +0.088
     - +0.486 / +0.100
   * - Top setup / hold at sign-off (ns)
     - +0.804 / +0.112
     - +0.676 / +0.102
   * - Global route, gcells over, partition / top
     - 40 / 45
     - 11 / 10
   * - Drop at the workload, partition / top; across the hierarchy at 1.25 times
     - 0.070% / 0.535%; 0.756%
     - 0.053% / 0.500%; 0.690% (``VSS``)
   * - Registers clocked in every cycle, partition / top
     - 1,760 / 1,558
     - 784 / 1,390
   * - Spare clusters, partition / top
     - 44 / 45
     - 34 / 37

Project checks
--------------

The project's checks of ``make signoff`` ran one by one at 8 threads on the same layouts, after the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``, ``xcheck``
     - pass: every chain shifts; the four-state reset check gives its expected results
   * - ``flat-timing``, ``clock-skew`` and their bad inputs
     - pass: setup +0.383 ns (func, slow), hold +0.105 ns (func, fast); register skew 0.297 ns slow, 0.164 ns fast over
       19,694 registers
   * - ``check-floorplan``, ``check-cts-gate``, ``check-pin-entry``
     - pass, with ``top_utilization`` pending (34.7% placed); spares 34 and 37 clusters, every cell within 200 um
   * - ``check-power``
     - pass: every bad input of the power scripts refused, the two new ones included
   * - ``timer-correlation`` and its bad input
     - pass: worst 0.110 ns (top, shift, slow) and 0.103 ns (partition, slow)
   * - ``hierarchy-drop``, ``tap-currents`` and their bad inputs
     - pass: 0.633% (``VDD``) and 0.690% (``VSS``) at 1.25 times across the hierarchy; 120.85 mA a rail over the six
       taps
   * - ``handoff-readback``, ``chip-route-trial`` and their bad inputs
     - pass: read-back 0 failed; the chip route trial 0 router violations, 0 rule check violations
   * - ``clock-trial`` and its bad inputs
     - pass: insertion 0.026 ns and skew 0.033 ns beyond the trial view's own change, 10 and 5 gcells over
   * - ``gating-bench``
     - pass: 5 runs, and both bad copies of the RTL refused
   * - ``release-1.0``, ``release-1.1``, ``release-1.2``
     - pass: each rebuilt from its commit into ``build/release-N`` (2 min 2 s, 3 min 51 s, 3 min 8 s); release 1.1's
       partition DEF sha256 606645614a06c954 as released, release 1.2's final DEFs byte for byte the signed-off ones
   * - ``frozen``
     - pass: 4 of 4 items at both levels against release 1.2

Continuous integration
----------------------

``.ci/run`` passed all 18 of its steps in 18 min 25 s on a clean clone of commit 4f7f3ed. The message of the release
commit aff85da gives 18 of 18 on a clean clone, and the README text that aff85da committed in place of this record
gives the commit and the time. Commit 4f7f3ed holds the release's RTL, flow, constraints, tests and sign-off
configurations. Between it and the release, commits 10c663b and aff85da changed the README, the guides, the run
records and the text of the ``top_utilization`` row of ``signoff/pending`` (``git diff --stat 4f7f3ed aff85da``).
``make ci`` reads none of the documents, and of ``signoff/pending`` the floorplan check reads only the row's key,
which did not change.

Left out
--------

- ``make THREADS=8 signoff`` was not run as one command from a clean checkout of the release. Its parts ran one by one
  on the same layouts, as above.
- The names and times of the two ``--release`` runs of the release were not recorded.
- The shift run measured the top of commit df30a15, before the top's last setup repair of commit 8b53bc7; the
  partition is the same layout (*Shift power of release 1.3*).
- The drop maps of *Proustite-RXBF power*, section *Hot spots and fixes*, and the timing guide's figures are those of
  release 1.1 and were not made again.
