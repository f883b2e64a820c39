Partition sign-off, 2026-12-23, commit e678fce
==============================================

The whole sign-off run of the partition (``signoff run -j 8 signoff/rxbf_partition.toml``) ran on the final layout of run
2026-12-23-both-route-84311e2, rebuilt on commit e678fce, in 13 minutes. Every check that applies passed except
``record``, which fails because ``runs/signoff.csv`` holds no row for the partition yet. The verdict is therefore SIGNOFF
FAIL, and the item is listed in ``signoff/pending``. The next run must be made with ``--record`` and the file committed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 15 pin shapes on TopMetal1; VSS over its 15 pin shapes on TopMetal1
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 476 of 14895 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
   figures: power_mw=38.908 setup_slack_ns=0.32677 hold_slack_ns=0.11768 cell_area_um2=5.5737e+05 die_area_um2=1.4125e+06
   SIGNOFF FAIL rxbf_partition (not signed off): 28 passed; failed: record

Note that the drop check fed the grid over all of the partition's TopMetal1 pins. The sources where the top's TopMetal2
straps land (*Proustite-RXBF power*) are not yet in the configuration, so this drop figure is optimistic. The top's whole
run was not made in this pass.
