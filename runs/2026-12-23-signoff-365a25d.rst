Sign-off of both levels, 2026-12-23, layouts of commit 365a25d
==============================================================

Both levels' whole sign-off runs (``signoff run -j 8 --record``), the partition first, on the layouts of run
2026-12-23-both-route-365a25d: SIGNOFF PASS at both, first time, and the figures written to ``runs/signoff.csv``. The
partition took 17 minutes and the top 15. A run of the top without ``--record`` was stopped and restarted, because its
``record`` check fails on the new ``die_aspect`` figure until it is recorded (the earlier sign-off runs of the
baseline layouts failed that check alone, for the same reason).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the 315 points of power.sources
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   figures: die_area_um2=1.4125e+06 cell_area_um2=5.5683e+05 wire_length_um=1.7648e+06 power_mw=38.844 setup_slack_ns=0.34233 hold_slack_ns=0.10317
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        45 of 45 items passed
   PASS  power        5 of 5 items passed
           note: each rxbf_partition counts with the 38.84 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   figures: die_area_um2=6.9967e+06 cell_area_um2=1.9406e+05 wire_length_um=1.4467e+06 power_mw=172.5 setup_slack_ns=0.57868 hold_slack_ns=0.12669 die_aspect=3.0002
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, ``func`` slow / fast (ns)
     - 0.342 / 1.937
     - 0.579 / 2.405
   * - Setup, ``shift`` slow / fast (ns)
     - 33.677 / 35.271
     - 8.449 / 9.255
   * - Hold, slow / fast, both modes (ns)
     - 0.306 / 0.103
     - 0.354 / 0.127
   * - Workload power (mW)
     - 38.84
     - 172.50
   * - Drop ``VDD`` / ``VSS`` at the workload
     - 0.580 / 0.672 mV (0.048% / 0.056% against 0.48%)
     - 5.95 / 6.10 mV (0.496% / 0.508% against 1.12%)
   * - Outline goals
     - 1,412,516 um2 (at most 1,415,000)
     - 6,996,653 um2 (at most 7,000,000), aspect 3.0002 (2.97 to 3.03)

The project's own checks passed on the same layouts: flat timing and clock skew, their bad-input cases, the floorplan
check (with ``top_utilization`` pending), the clock windows gate's bad input, scan shift and the four-state check, the
timer correlation and its bad inputs, and the drop across the hierarchy (0.680% ``VDD`` and 0.705% ``VSS`` at 1.25
times the workload, against 2%).

Still listed as before: 478 of the partition's 14,895 ``rtl`` compare points rest on random cycles (equivalence proves
the same netlist), and three partition mutants survive as *Proustite-RXBF verification* explains.
