Whole sign-off from a clean checkout, 2026-12-23, commit 0f6aed2
================================================================

``make THREADS=8 signoff`` ran on a fresh clone of commit 0f6aed2, with an empty build folder: synthesis, both levels
to GDS, the whole sign-off of the partition and of the top (without ``--record``, so the ``record`` check compared the
figures with ``runs/signoff.csv``), and the project's own checks. It took 33 minutes and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   === signoff: scan-shift, xcheck, flat-timing, clock-skew, check-flat-timing, check-clock-skew, check-floorplan,
       check-cts-gate, check-power, timer-correlation, check-timer-correlation, hierarchy-drop, check-hierarchy-drop
   PASS  VDD: top's worst 5.950 mV and partition's own 0.580 mV, together 6.530 mV, 8.162 mV = 0.680% at 1.25 times

Every figure equals that of the sign-off runs 2026-12-23-partition-signoff-365a25d and 2026-12-23-top-signoff-365a25d
(setup +0.342 and +0.579 ns, hold +0.103 and +0.127 ns, 38.844 and 172.5 mW), and the flat checks, the timer correlation
and the drop across the hierarchy gave the figures of *Proustite-RXBF timing* and *Proustite-RXBF power*. The lock check
had nothing to compare in a clone outside the project's own folder, and is not applicable there. The FAIL lines of the
log belong to the bad-input cases, each of which failed as it must. The floorplan check lists ``top_utilization`` as
pending.
