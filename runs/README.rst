Layout runs
===========

Each run is named by its date, level, stage and the commit that it ran on, with the flow's changes of that day on top.
The figures are those of the last stage reached: setup WNS and TNS at the slow corner, hold WNS at the fast corner,
gcells over the global router's reserve, router DRC violations and cell area without fillers. A record follows each run
that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (gcells)
     - DRC
     - Area (um2)
     - Record
   * - 2026-12-23-first-synthesis-7c987c3, partition
     - placement
     - 0.629
     - 0
     -
     -
     -
     - 501,417
     - `First synthesis and placement <2026-12-23-first-synthesis-7c987c3.rst>`_
   * - 2026-12-23-first-synthesis-7c987c3, top
     - placement
     - 0.494
     - 0
     -
     -
     -
     - 130,247
     - same
   * - 2026-12-23-partition-cts-c024ccd
     - clock tree
     - 0.475
     - 0
     - 0.100
     - 
     - 
     - 546,557
     - `Partition clock tree, first builds <2026-12-23-partition-cts-c024ccd.rst>`_
   * - 2026-12-23-partition-route-c024ccd
     - routing
     - 0.513
     - 0
     - 0.027
     - 60
     - 0
     - 546,746
     - `Partition routing, reserve overflow <2026-12-23-partition-route-c024ccd.rst>`_
   * - 2026-12-23-top-cts-c024ccd
     - clock tree
     - 0.606
     - 0
     - 0.101
     - 
     - 
     - 
     - `Top clock trees, axi_aclk against clk <2026-12-23-top-cts-c024ccd.rst>`_
   * - 2026-12-23-top-route-c024ccd
     - global routing, stopped
     - -0.202
     - 
     - 0.084
     - 6,652
     - 
     - 
     - `Top routing, partition nets through the north strip <2026-12-23-top-route-c024ccd.rst>`_
   * - 2026-12-23-top-route-north-c024ccd
     - global routing, stopped
     - -0.559
     - 
     - 0.039
     - 8,451
     - 
     - 
     - `Top routing, capacity of the north strip <2026-12-23-top-route-north-1a7ff2c.rst>`_
   * - 2026-12-23-top-route-band-c024ccd
     - global routing, stopped
     - -6.066
     - 
     - 0.077
     - 2,379
     - 
     - 
     - same
   * - 2026-12-23-top-route-tables-1a7ff2c
     - global routing, stopped
     - -0.327
     - 
     - 0.105
     - 2,570
     - 
     - 
     - same
   * - 2026-12-23-top-route-strip-1a7ff2c
     - global routing, stopped
     - 0.545
     - 
     - 0.104
     - 453
     - 
     - 
     - same
   * - 2026-12-23-top-route-pins-1a7ff2c
     - global routing, stopped
     - 0.102
     - 
     - 0.062
     - 1,182
     - 
     - 
     - same
   * - 2026-12-23-top-route-columns-1a7ff2c
     - global routing, stopped
     - 0.609
     - 
     - 0.102
     - 371
     - 
     - 
     - same
   * - 2026-12-23-top-route-density-24886e5
     - global routing, stopped
     - 0.233
     - 
     - 0.089
     - 921
     - 
     - 
     - same
   * - 2026-12-23-both-route-84311e2, partition
     - routing
     - 0.407
     - 0
     - 0.133
     - 12
     - 0
     - 557,373
     - `Both levels through routing <2026-12-23-both-route-84311e2.rst>`_
   * - 2026-12-23-both-route-84311e2, top
     - routing
     - 0.516
     - 0
     - 0.125
     - 24
     - 0
     - 182,835
     - same
   * - 2026-12-23-partition-signoff-e678fce
     - sign-off, 28 checks passed, record failed
     - 0.327
     - 0
     - 0.118
     -
     - 0
     - 557,370
     - `Partition sign-off <2026-12-23-partition-signoff-e678fce.rst>`_
   * - 2026-12-23-both-route-b37bb14, partition
     - routing
     - 0.303
     - 0
     - 0.119
     - 13
     - 0
     - 554,780
     - `Split scan_en budget and trimmed SRAM clocks <2026-12-23-both-route-b37bb14.rst>`_
   * - 2026-12-23-both-route-b37bb14, top
     - routing
     - 0.429
     - 0
     - 0.101
     - 19
     - 0
     - 177,129
     - same
   * - 2026-12-23-partition-signoff-b37bb14
     - sign-off, SIGNOFF PASS
     - 0.256
     - 0
     - 0.105
     -
     - 0
     - 554,780
     - `Partition sign-off, layout of b37bb14 <2026-12-23-partition-signoff-b37bb14.rst>`_
   * - 2026-12-23-top-route-diodes (uncommitted flow, diodes at every partition input)
     - global routing, stopped
     -
     -
     -
     - 19,930
     -
     - 192,247
     - `Top sign-off <2026-12-23-top-signoff-7c9e3ff.rst>`_ and the comment in the top's routing stage
   * - 2026-12-23-both-route-7c9e3ff, top (partition as in b37bb14)
     - routing
     - 0.667
     - 0
     - 0.121
     - 13
     - 0
     - 192,283
     - `Top sign-off <2026-12-23-top-signoff-7c9e3ff.rst>`_
   * - 2026-12-23-top-signoff-7c9e3ff
     - sign-off, SIGNOFF PASS
     - 0.570
     - 0
     - 0.117
     -
     - 0
     - 192,283
     - same
   * - 2026-12-23-top-outline-trial-1685676 (smallest outline)
     - global routing, stopped
     - 0.560
     - 0
     - 0.104
     - 220
     -
     -
     - `Top outline, smallest die in the aspect window <2026-12-23-top-outline-trial.rst>`_
   * - 2026-12-23-timer-correlation (commit 1685676 with the new extraction), partition
     - routing
     - 0.152
     - 0
     - 0.114
     - 16
     - 0
     - 552,822
     - `Timer correlation with sign-off <2026-12-23-timer-correlation.rst>`_
   * - 2026-12-23-timer-correlation, top
     - routing
     - 0.509
     - 0
     - 0.115
     - 4
     - 0
     - 187,141
     - same
   * - 2026-12-23-top-route-wide-tm1 (uncommitted flow, 6 um TopMetal1 and eight-cut stacks at the top)
     - routing
     - 0.220
     - 0
     - 0.111
     - 30
     - 0
     -
     - `Drop fixes, timer correlation and clock balance <2026-12-23-both-route-365a25d.rst>`_
   * - 2026-12-23-both-route-365a25d, partition
     - routing
     - 0.249
     - 0
     - 0.103
     - 20
     - 0
     - 556,832
     - same
   * - 2026-12-23-both-route-365a25d, top
     - routing
     - 0.563
     - 0
     - 0.131
     - 15
     - 0
     - 194,065
     - same
   * - 2026-12-23-partition-signoff-365a25d
     - sign-off, SIGNOFF PASS
     - 0.342
     - 0
     - 0.103
     -
     - 0
     - 556,832
     - `Sign-off of both levels, layouts of 365a25d <2026-12-23-signoff-365a25d.rst>`_
   * - 2026-12-23-top-signoff-365a25d
     - sign-off, SIGNOFF PASS
     - 0.579
     - 0
     - 0.127
     -
     - 0
     - 194,065
     - same
   * - 2026-12-23-make-signoff-0f6aed2 (clean clone, ``make signoff``)
     - sign-off, SIGNOFF PASS at both levels, every project check passed
     - 0.342 / 0.579
     - 0
     - 0.103 / 0.127
     -
     - 0
     - 556,832 / 194,065
     - `Whole sign-off from a clean checkout <2026-12-23-make-signoff-0f6aed2.rst>`_
   * - 2026-12-24-eco-stage-4103ec5, partition
     - ECO
     - 0.249
     - 0
     - 0.099
     - 20
     - 0
     - 556,881
     - `ECO stage and the release layouts <2026-12-24-eco-stage-4103ec5.rst>`_
   * - 2026-12-24-eco-stage-4103ec5, top
     - ECO
     - 0.307
     - 0
     - 0.113
     - 86
     - 0
     - 195,904
     - same
   * - 2026-12-24-partition-signoff-4103ec5
     - sign-off, SIGNOFF PASS
     - 0.343
     - 0
     - 0.094
     -
     - 0
     - 556,881
     - same
   * - 2026-12-24-top-signoff-4103ec5
     - sign-off, SIGNOFF PASS
     - 0.348
     - 0
     - 0.110
     -
     - 0
     - 195,904
     - same
   * - 2026-12-24-handoff-readback (layouts of 4103ec5)
     - hand-off views read back
     -
     -
     -
     -
     -
     -
     - `Hand-off views and their read-back <2026-12-24-handoff-readback.rst>`_
   * - 2026-12-24-release-partition-4103ec5 (``signoff run --release``)
     - release, SIGNOFF PASS
     - 0.343
     - 0
     - 0.094
     -
     - 0
     - 556,881
     - `Release 1.0 <2026-12-24-release-1.0.rst>`_
   * - 2026-12-24-release-top-4103ec5 (``signoff run --release``)
     - release, SIGNOFF PASS
     - 0.348
     - 0
     - 0.110
     -
     - 0
     - 195,904
     - same
   * - 2026-12-24-make-signoff-c3a1be4 (clean clone of the release, ``make signoff``)
     - sign-off, SIGNOFF PASS at both levels, every project check passed
     - 0.343 / 0.348
     - 0
     - 0.094 / 0.110
     -
     - 0
     - 556,881 / 195,904
     - `Release 1.0 <2026-12-24-release-1.0.rst>`_
   * - 2026-12-24-handoff-views-1.1 (layouts of 4103ec5)
     - hand-off views of both modes read back
     -
     -
     -
     -
     -
     -
     - `Hand-off views 1.1 <2026-12-24-handoff-views-1.1.rst>`_
   * - 2026-12-24-abstract-routing, top on the partition's new abstract (partition layout unchanged)
     - ECO
     - 0.538
     - 0
     - 0.112
     - 12
     - 0
     - 197,579
     - `Abstract routing <2026-12-24-abstract-routing.rst>`_
   * - 2026-12-24-partition-bench (df70b89 with the partition testbench)
     - partition design, bench, coverage and mutants, no layout
     -
     -
     -
     -
     -
     -
     - `Partition testbench and the surviving mutants <2026-12-24-partition-bench.rst>`_
   * - 2026-12-24-top-clock-00cd31d, top (partition unchanged, byte for byte release 1.0's)
     - ECO
     - 0.650
     - 0
     - 0.107
     - 6
     - 0
     - 188,745
     - `Top clock tree built for the floorplan <2026-12-24-top-clock-00cd31d.rst>`_
   * - 2026-12-24-clock-trial-00cd31d (top on a trial partition view, not shipped)
     - ECO
     -
     -
     -
     - 11
     -
     -
     - same
   * - 2026-12-24-partition-signoff-00cd31d
     - sign-off, SIGNOFF PASS
     - 0.343
     - 0
     - 0.094
     -
     - 0
     - 556,881
     - `Release 1.1 <2026-12-24-release-1.1.rst>`_
   * - 2026-12-24-top-signoff-00cd31d
     - sign-off, SIGNOFF PASS
     - 0.652
     - 0
     - 0.114
     -
     - 0
     - 188,745
     - same
   * - 2026-12-24-frozen-00cd31d (``make frozen`` against release 1.0)
     - frozen check, 4 of 4 items passed
     -
     -
     -
     -
     -
     -
     - `The chip's view against release 1.0 <2026-12-24-frozen-00cd31d.rst>`_
   * - 2026-12-24-release-partition-00cd31d (``signoff run --release``)
     - release, SIGNOFF PASS
     - 0.343
     - 0
     - 0.094
     -
     - 0
     - 556,881
     - `Release 1.1 <2026-12-24-release-1.1.rst>`_
   * - 2026-12-24-release-top-00cd31d (``signoff run --release``)
     - release, SIGNOFF PASS
     - 0.652
     - 0
     - 0.114
     -
     - 0
     - 188,745
     - same
   * - 2026-12-24-make-signoff-7b8dc2c (clean clone of release 1.1, ``make signoff``)
     - sign-off, SIGNOFF PASS at both levels, every project check passed
     - 0.343 / 0.652
     - 0
     - 0.094 / 0.114
     -
     - 0
     - 556,881 / 188,745
     - same
   * - 2026-12-24-shared-stimulus (both benches with the shared stimulus include)
     - bench, unchanged results and mutant counts
     -
     -
     -
     -
     -
     -
     - `Shared stimulus <2026-12-24-shared-stimulus.rst>`_
   * - spares, first try (sites from placed cells, 4 threads, placement only)
     - placement, floorplan check failed (136 and 239 cells out of reach)
     - 0.352 / 0.411
     - 0
     -
     -
     -
     -
     - `Spare cells <2026-12-24-spares-1.2.rst>`_
   * - 2026-12-24-partition-signoff-620f9d2
     - sign-off, SIGNOFF PASS
     - 0.315
     - 0
     - 0.088
     - 40
     - 0
     - 572,788
     - `Spare cells <2026-12-24-spares-1.2.rst>`_, `Release 1.2 <2026-12-24-release-1.2.rst>`_
   * - 2026-12-24-top-signoff-620f9d2
     - sign-off, SIGNOFF PASS
     - 0.804
     - 0
     - 0.112
     - 45
     - 0
     - 201,159
     - same
   * - 2026-12-24-eco-beam-sat, first sign-off of the changed top
     - sign-off, SIGNOFF FAIL (bench, coverage, mutants, gatesim, electrical, levels, record)
     - 0.804
     - 0
     - 0.113
     -
     - 0
     - 201,159
     - `BEAM_SAT in metal alone <2026-12-24-eco-beam-sat.rst>`_
   * - 2026-12-24-eco-beam-sat, second sign-off of the changed top
     - sign-off, SIGNOFF PASS (30 checks), recorded as ``rxbf_top-eco``
     - 0.804
     - 0
     - 0.114
     -
     - 0
     - 201,159
     - `BEAM_SAT in metal alone <2026-12-24-eco-beam-sat.rst>`_
   * - 2026-12-24-spares-fixes, run F, partition (clock gate tied low)
     - final; sign-off stopped, every finished check passed but constrained
     - 0.302
     - 0
     - 0.121
     - 16
     - 0
     - 571,355
     - `Spare cells at lower cost <2026-12-24-spares-fixes.rst>`_
   * - 2026-12-24-spares-fixes, run F, top (clock gate tied low)
     - final
     - 0.636
     - 0
     - 0.117
     - 17
     - 0
     - 204,483
     - `Spare cells at lower cost <2026-12-24-spares-fixes.rst>`_
   * - 2026-12-24-spares-fixes, run H, partition (clock gate tied high)
     - final
     - 0.195
     - 0
     - 0.100
     - 13
     - 0
     - 567,802
     - `Spare cells at lower cost <2026-12-24-spares-fixes.rst>`_
   * - 2026-12-24-spares-fixes, run H, top
     - clock tree, stopped on the clock window of ``u_delay0`` (0.577 ns against 0.55 ns at slow)
     -
     -
     -
     -
     -
     -
     - `Spare cells at lower cost <2026-12-24-spares-fixes.rst>`_
   * - 2026-12-24-clock-gates-3e2ccb3, partition, first gated layout
     - final; sign-off power and slack only
     - 0.239
     - 0
     - 0.108
     - 12
     - 0
     - 550,170
     - `Clock gates of release 1.3 <2026-12-24-clock-gates-1.3.rst>`_
   * - 2026-12-24-clock-gates-7f3fb40, partition, outline held and setup margin
     - sign-off, SIGNOFF FAIL (record)
     - 0.535
     - 0
     - 0.095
     - 15
     - 0
     - 553,515
     - `Clock gates of release 1.3 <2026-12-24-clock-gates-1.3.rst>`_
   * - 2026-12-24-partition-signoff-1fe36b8
     - sign-off, SIGNOFF PASS (29 checks); frozen against release 1.2 failed on pins
     - 0.447
     - 0
     - 0.100
     - 15
     - 0
     - 549,021
     - `Clock gates of release 1.3 <2026-12-24-clock-gates-1.3.rst>`_
   * - 2026-12-24-partition-signoff-df30a15
     - sign-off, SIGNOFF PASS (29 checks), recorded
     - 0.486
     - 0
     - 0.100
     - 11
     - 0
     - 547,615
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - 2026-12-24-top-signoff-df30a15
     - sign-off stopped after its timing: setup +0.449 ns on ``scan_in[17]`` against the +0.50 ns held
     - 0.449
     - 0
     - 0.100
     - 5
     - 0
     - 204,817
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - 2026-12-24-top-signoff-8b53bc7
     - sign-off, SIGNOFF PASS (30 checks), recorded
     - 0.676
     - 0
     - 0.102
     - 10
     - 0
     - 199,869
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - 2026-12-24-eco-beam-sat-1.3, sign-off of the changed top
     - sign-off, SIGNOFF PASS (30 checks), recorded as ``rxbf_top-eco``
     - 0.364
     - 0
     - 0.102
     -
     - 0
     - 199,869
     - `BEAM_SAT on the release 1.3 top <2026-12-24-eco-beam-sat-1.3.rst>`_
   * - 2026-12-25-top-cts-3cc3526, first build with BEAM_SAT in the RTL
     - clock tree stage, stopped: u_apod1's clock lead 0.562 ns over its window
     -
     -
     -
     -
     -
     -
     - `Release 1.4 <2026-12-25-release-1.4.rst>`_
   * - 2026-12-25-partition-signoff-1.4 (layouts of the flow of commit 4413a36)
     - sign-off, SIGNOFF PASS (29 checks), recorded; final DEF equal to release 1.3's
     - 0.486
     - 0
     - 0.100
     - 11
     - 0
     - 547,615
     - `Release 1.4 <2026-12-25-release-1.4.rst>`_
   * - 2026-12-25-top-signoff-1.4 (layouts of the flow of commit 4413a36)
     - sign-off, SIGNOFF PASS (30 checks), recorded
     - 0.714
     - 0
     - 0.117
     - 7
     - 0
     - 197,577
     - `Release 1.4 <2026-12-25-release-1.4.rst>`_
   * - 2026-12-25-shift-1.4, scan shift power on copies of the release 1.4 layouts
     - shift power, 7 windows a level: worst 17.70 mW partition, 74.04 mW block (0.547 and 0.512 of the workload)
     -
     -
     -
     -
     -
     -
     - `Release 1.4 <2026-12-25-release-1.4.rst>`_
   * - 2026-12-25-clean-1.4, ``.ci/run`` and ``make THREADS=8 signoff`` on clean checkouts of 9aee8bd
     - 18 of 18 in 17 min 13 s; exit 0 in 55 min 5 s, both levels SIGNOFF PASS, same final DEFs
     - 0.486 / 0.714
     - 0
     - 0.100 / 0.117
     - 11 / 7
     - 0
     -
     - same
   * - 2026-12-25-before-165, release 1.4's layouts timed at 165 MHz (``--only timing``)
     - sign-off timing
     - -0.120 / 0.108
     - -0.855 / 0
     - 0.100 / 0.117
     -
     -
     -
     - `Speed grade of 165 MHz <2026-12-25-grade-165.rst>`_
   * - 2026-12-25-grade-run1-cfdb9ce, both levels at 165 MHz
     - sign-off at both grades (partition), flow reports (top)
     - 0.405 / 0.329
     - 0
     - 0.086 / 0.101
     - 16 / 24
     - 0
     - 557,382 / 198,749
     - same
   * - 2026-12-25-top-trials-165, the top on run 1's partition at 4 threads: density 0.55; thinned under the straps; 95% of Metal3 and Metal5
     - global route (two), final
     - 0.322 / 0.203
     - 0
     - 0.010 / 0.105
     - 167 / 46 / 3
     - 0
     -
     - same
   * - 2026-12-25-partition-signoff-1.5 and -165 (partition: flow of commit 7633046; the same DEF from commit 3ce8f80)
     - sign-off at 150 and 165 MHz, SIGNOFF PASS (29 checks), recorded
     - 0.739 / 0.394
     - 0
     - 0.129
     - 16
     - 0
     - 558,481
     - same
   * - 2026-12-25-top-signoff-1.5 and -165 (flow of commit 3ce8f80)
     - sign-off at 150 and 165 MHz, SIGNOFF PASS (30 checks), recorded
     - 0.822 / 0.216
     - 0
     - 0.135
     - 3
     - 0
     - 203,764
     - same
   * - 2026-12-25-shift-1.5, scan shift power on copies of the release 1.5 layouts
     - shift power: worst 18.00 mW partition, 75.58 mW block (0.547 and 0.514 of the 150 MHz workload, 0.497 and 0.468 of the 165 MHz one)
     -
     -
     -
     -
     -
     -
     - same
   * - 2026-12-25-clean-1.5, ``.ci/run`` and ``make THREADS=8 signoff`` on clean checkouts of e422650
     - 18 of 18 in 17 min 52 s; exit 0 in 1 h 42 min 18 s, four sign-off runs SIGNOFF PASS, same final DEFs
     - 0.739 / 0.822 (150 MHz)
     - 0
     - 0.129 / 0.135
     - 16 / 3
     - 0
     -
     - `Speed grade of 165 MHz <2026-12-25-grade-165.rst>`_
   * - 2026-12-25-top-route-6fe7795, the top with the TAP acknowledge held through a core reset (partition: same DEF)
     - final, routed clean
     - 0.018
     - 0
     - 0.138
     - 3
     - 0
     - 199,205
     - `TAP result at a core reset <2026-12-25-tap-reset.rst>`_
   * - 2026-12-25-partition-signoff-6fe7795 and -165
     - sign-off at 150 and 165 MHz, SIGNOFF PASS (29 checks), recorded
     - 0.739 / 0.394
     - 0
     - 0.129
     - 16
     - 0
     - 558,481
     - same
   * - 2026-12-25-top-signoff-6fe7795 and -165
     - sign-off at 150 and 165 MHz, SIGNOFF PASS (30 checks), recorded
     - 0.664 / 0.058
     - 0
     - 0.137
     - 3
     - 0
     - 199,205
     - same
   * - 2026-12-25-shift-6fe7795, scan shift power on copies of the layouts of commit 6fe7795
     - shift power: worst 18.00 mW partition, 75.58 mW block (0.547 and 0.515 of the 150 MHz workload, 0.497 and 0.468 of the 165 MHz one)
     -
     -
     -
     -
     -
     -
     - same
   * - 2026-12-25-clean-9f2b39b, ``.ci/run`` and ``make THREADS=8 signoff`` on clean checkouts of 9f2b39b
     - 19 of 19 in 19 min; exit 0 in 1 h 23 min 26 s, four sign-off runs SIGNOFF PASS, same final DEFs
     - 0.739 / 0.664 (150 MHz)
     - 0
     - 0.129 / 0.137
     - 16 / 3
     - 0
     -
     - `TAP result at a core reset <2026-12-25-tap-reset.rst>`_
   * - 2026-12-26-top-route-201008b, the aligner, sequencer and register file on a core reset that asserts on clk edges
     - final, routed clean; sign-off FAIL at both grades (crossings: one first stage fed two flops; electrical: clock slew at two delay SRAMs)
     - 0.141
     - 0
     - 0.137
     - 6
     - 0
     - 202,230 (sign-off)
     - `Results against a core reset <2026-12-26-reset-capture.rst>`_
   * - 2026-12-26-top-route-a14f0ba, the same with two reset synchronizers (partition: same DEF)
     - final, routed clean
     - 0.193
     - 0
     - 0.137
     - 2
     - 0
     - 200,221
     - same
   * - 2026-12-26-partition-signoff-a14f0ba and -165
     - sign-off at 150 and 165 MHz, SIGNOFF PASS (29 checks), recorded
     - 0.739 / 0.394
     - 0
     - 0.129
     - 16
     - 0
     - 558,481
     - same
   * - 2026-12-26-top-signoff-a14f0ba and -165
     - sign-off at 150 and 165 MHz, SIGNOFF PASS (30 checks), recorded
     - 0.826 / 0.220
     - 0
     - 0.125
     - 2
     - 0
     - 200,221
     - same
   * - 2026-12-26-shift-a14f0ba, scan shift power on copies of the layouts of commit a14f0ba
     - shift power: worst 18.00 mW partition, 75.51 mW block (0.547 and 0.515 of the 150 MHz workload, 0.497 and 0.469 of the 165 MHz one)
     -
     -
     -
     -
     -
     -
     - same
   * - 2026-12-26-clean-7b98c58, ``.ci/run`` and ``make THREADS=8 signoff`` on clean checkouts of 7b98c58
     - 20 of 20 in 19 min; exit 0 in 1 h 41 min 35 s, four sign-off runs SIGNOFF PASS, same final DEFs
     - 0.739 / 0.826 (150 MHz)
     - 0
     - 0.129 / 0.125
     - 16 / 2
     - 0
     -
     - `Results against a core reset <2026-12-26-reset-capture.rst>`_
   * - 2026-12-26-signoff-cea437e, ``make THREADS=8 signoff`` and ``.ci/run`` on commit cea437e (the ``abort_reset`` run)
     - exit 0 in 1 h 57 min 27 s, four sign-off runs SIGNOFF PASS, same final DEFs; 21 of 21 in 24 min
     - 0.739 / 0.826 (150 MHz)
     - 0
     - 0.129 / 0.125
     - 16 / 2
     - 0
     -
     - `A core reset during an aborted line <2026-12-26-abort-reset.rst>`_

The stopped runs ended at the global route's judge, which stops a stage before detailed routing when more than 100
gcells exceed their capacity or the slack is below -0.2 ns. Their WNS and hold are those of the global routes.
