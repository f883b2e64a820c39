Partition sign-off, 2026-12-23, layout of commit b37bb14
========================================================

The whole sign-off run of the partition (``signoff run -j 8 signoff/rxbf_partition.toml``) ran three times on the final
layout of run 2026-12-23-both-route-b37bb14. Later flow commits changed only the top, and the partition's DEF, views
and GDS were checked to be the same files after each rebuild, so this verdict stands for the partition of commit
7c9e3ff as well.

1. With ``--record`` and the drop fed where the top's TopMetal2 straps land (330 points on ``VDD``, 315 on ``VSS``,
   written into the configuration by ``scripts/power_sources.py``): every check passed, and ``record`` wrote
   ``runs/signoff.csv`` but failed because the pending row for it no longer covered a failure. The row was removed.
2. Without ``--record``: SIGNOFF PASS, 29 checks, 14 minutes 33 seconds.
3. After the GDS writer stopped writing time stamps (commit af059fd), since the run keeps the hash of the GDS that
   it judged and the top's ``levels`` check asks for a pass on the same file: SIGNOFF PASS again, 18 minutes (other
   runs were going at the same time).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the 315 points of power.sources
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: power_mw=38.955 setup_slack_ns=0.25577 hold_slack_ns=0.10468 cell_area_um2=5.5478e+05 die_area_um2=1.4125e+06
   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The drop at the workload's 38.96 mW is 1.351 mV (0.113% of 1.2 V) on the worse rail. The ``rtl`` check notes that
476 of 14,895 compare points rest on 20,000 random cycles rather than a proof; the equivalence checker's proof of the same netlist
(``make equiv``) passes. The three surviving mutants are those explained in *Proustite-RXBF verification*.
