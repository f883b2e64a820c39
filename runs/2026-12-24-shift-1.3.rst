Shift power on the release 1.3 layouts, 2026-12-24
==================================================

Shift run 2026-12-24-shift-1.3 measured scan shift power on the final layouts of commit df30a15, the release 1.3
layouts with the clock gates of both levels and a clock gate in every spare cluster. In shift ``test_mode`` holds every
gate open, so the gates that cut the workload power save nothing here. All figures rest on the typical corner,
extracted parasitics and activity without cell delays, so they are estimates. The layout tool's report gives three
significant figures for each group.

The run took two attempts. The first ran ``tools/shift_power.sh`` at 3 threads from 21:33 UTC on the layouts of commit
1fe36b8 in ``build/layout`` of the main work tree. Its partition finished (worst window 17.90 mW against a workload of
33.15 mW). It was stopped after window 4 of the top, because commit df30a15 rebuilt that layout folder from 22:00:50
UTC while the run read it, and window 5 of the top had already read the new top layout (12,060 instances against 11,571
in windows 0 to 4). Its figures were not used.

The second attempt copied what the run reads into a folder of its own, ``build/layout13``: ``plan.tcl`` and, for each
level, ``final.odb``, ``final.def``, ``final.spef``, ``final.v``, ``scan_chains.rpt`` and the LEF, with the partition's
Liberty at all three corners. The SHA-256 of every copy matched its original (partition ``final.def`` 457937fb, top
``final.def`` ffedf6a6). It then ran from 22:11 UTC::

   LAYOUT_DIR=build/layout13 POWER_DIR=build/power/shift13 SIGNOFF_DIR=/work/main/build/signoff \
       LAYOUTS="the final layouts of commit df30a15" THREADS=3 tools/shift_power.sh partition top

The partition took 4 minutes and the top 41.

Weakness of the script
----------------------

``scripts/shift_power.tcl`` reads the level's ``final.odb`` and the partition's LEF and typical Liberty from
``LAYOUT_DIR`` for every window, not from the copy that the netlist step takes. A layout rebuilt during a run is
therefore picked up silently. The VCD still comes from the old netlist, and the flop names match, so the check for
unannotated flop outputs passes and nothing fails. The script was left as it is. You should give it a layout folder
that nothing writes to during the run, as this attempt did, and compare the copy's checksums with the originals.

Partition
---------

The chains are 1,140 flops long (four chains, 4,560 scan flops with the 68 spare flip-flops), so each window is 1,140
cycles (45.6 us). From ``build/power/shift13/rxbf_partition/summary.txt`` and ``scripts/power_summary.py`` with the
sign-off run 2026-12-24-partition-signoff-df30a15 on the same ``final.def`` (SIGNOFF PASS)::

   window    vector    WTM  toggle  seq_mw comb_mw clock_mw macro_mw total_mw
        4 alternate  1.000  0.5000   6.640   2.430    2.220    3.680   15.000
        5    random  0.509  0.7547   8.710   3.710    2.230    3.010   17.700
   shift power: average 10.840 mW, worst window 5 (random) 17.700 mW
   rank by WTM disagrees with rank by power: 13 of 18 window pairs in the same order
   rank by toggle disagrees with rank by power: 20 of 21 window pairs in the same order
   workload: 32.388 mW, flop outputs 10.41 transitions per us over 4560 flops
   worst shift / workload: 0.547
   the workload exceeds the worst shift window

Top
---

The top's own chains are 484, 485, 485, 92 and 146 flops, so they load all six vectors within the first 2,910
cycles. From ``build/power/shift13/rxbf_top/summary.txt`` and ``scripts/power_summary.py``::

   window    vector    WTM  toggle  seq_mw comb_mw clock_mw macro_mw total_mw
        4 alternate  1.000  0.4576  27.785  10.570    9.970   14.751   62.990
        5    random  0.507  0.6896  36.043  15.864   10.010   12.171   74.099
   window blocks_mw   own_mw
        5    71.600    2.499
   shift power: average 47.596 mW, worst window 5 (random) 74.099 mW
   rank by WTM disagrees with rank by power: 13 of 18 window pairs in the same order
   rank by toggle disagrees with rank by power: 18 of 21 window pairs in the same order
   workload: 145.014 mW, flop outputs 16.13 transitions per us over 1692 flops
   worst shift / workload: 0.511
   the workload exceeds the worst shift window

The top's workload comes from sign-off run 2026-12-24-top-signoff-8b53bc7 (SIGNOFF PASS), not from a run on the top
layout that was measured here. Commit 8b53bc7 laid out the top again from 22:33 UTC, after this run had taken its copy,
to aim its repairs at more setup slack. Its ``final.def`` (SHA-256 09e94d7f) differs from the copy (ffedf6a6), while the
partition's ``final.def``, LEF and typical Liberty are the same files. In that figure the four partitions count 129.55
mW and the top's own part 15.46 mW, so the rebuilt top can move the ratio only by its own share. The copy was checked
again after the run and had not changed, so the rebuild did not reach the shift figures.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (commit 00cd31d)
     - Release 1.3 (commit df30a15)
   * - Partition workload (mW)
     - 38.86
     - 32.39
   * - Partition worst shift window (mW)
     - 18.00 (window 5)
     - 17.70 (window 5)
   * - Partition worst shift over workload
     - 0.463
     - 0.547
   * - Partition power for the static drop, 1.25 times the greater (mW)
     - 48.58
     - 40.48
   * - Top workload (mW)
     - 170.61
     - 145.01 (top layout of commit 8b53bc7)
   * - Top worst shift window (mW)
     - 75.50 (window 5)
     - 74.10 (window 5)
   * - Top worst shift over workload
     - 0.443
     - 0.511
   * - Top power for the static drop, 1.25 times the greater (mW)
     - 213.26
     - 181.27

The workload is still the greater at both levels. The clock gates took 17% off the partition's workload, mostly at the
registers' clock pins (sequential 17.23 to 12.15 mW, clock network 6.49 to 5.03 mW), while the worst shift window moved
by 0.3 mW, so the margin between them shrank from 2.16 to 1.83 times. At the top the workload fell from 170.61 to
145.01 mW and the worst window from 75.50 to 74.10 mW, so the margin shrank from 2.26 to 1.96 times. The windows rank by
power as in release 1.1 at both levels.

Not measured
------------

- The top's workload on the top layout of commit df30a15. The figure used is that of commit 8b53bc7's top layout.
- Shift power on the top layout of commit 8b53bc7. Only the top's own part changed there, which drew 2.50 mW of the
  74.10 mW in the worst window.
- Glitches, the capture cycle and any corner but the typical one, as in earlier shift runs.
