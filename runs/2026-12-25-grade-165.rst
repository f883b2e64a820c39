Speed grade of 165 MHz, 2026-12-25
==================================

The block gains a 165 MHz grade (``clk`` 6.060 ns, ``axi_aclk`` 12.120 ns) on one set of layouts per level, closed at
165 MHz and signed off at 150 MHz and at 165 MHz (*Proustite-RXBF timing*, section *Speed grades*). The RTL does not
change. The grade closed on the third layout run, after one change to the top's routing, one to the routed hold repair
and one to the top's ECO stage.

Release 1.4 timed at 165 MHz
----------------------------

Runs 2026-12-25-before-165 (``signoff run signoff/LEVEL_165.toml --only timing``) timed the release 1.4 layouts with
the grade's constraints. The partition missed in 17 of 14,108 endpoints, every one a lane's multiplier path; the top
missed only through the partition's view:

.. code-block:: text

   partition  setup/func/slow   -0.11977 ns, lane[0].datapath.tap_select[0]$_DFF_P_/Q to
              lane[0].datapath.product0[20]$_DFF_P_/D; 17 of 14108 endpoints miss, by 0.8548 ns in all
   partition  output_setup      0.46514 ns, chan_stage.chan_out_data[19]$_DFF_P_/Q to chan_out_data[19]
   top        setup/func/slow   0.1079 ns, u_sequencer.u_apod0.memory/A_DOUT[49] to u_sequencer.apod0_read[49]$_DFF_P_/D
   top        output_setup      1.1636 ns, u_part2/scan_out[2] to scan_out[10]
   top        min_period        -0.22301 ns, u_part0/clk; 4 of 4 endpoints miss

The port paths were read from release 1.4's 150 MHz sign-off first (review row S4 of the grade review). At the top
every port path had at least the level's worst slack of 0.714 ns, and the partition's outputs 0.751 ns, all above the
0.65 ns that a ``clk`` port path needs. The partition's port budget is now derived from the period (3.18 ns at
165 MHz instead of 3.5 ns), so its port paths lose 0.29 ns instead of 0.606 ns. No port path needed work, and no path
called for an RTL change.

Run 1, flow of commit cfdb9ce
-----------------------------

Synthesis and every layout stage ran at 165 MHz (``LAYOUT_GRADE``), with the flow's settings of release 1.4. The
partition's synthesis grew from 24,681 to 25,324 cells. The flow's timer read the partition at +0.456 ns after global
routing and +0.324 ns at the final stage, the top at +0.196 ns and +0.329 ns. Both partition sign-off runs passed every
check but ``record`` (new figures):

.. code-block:: text

   rxbf_partition      setup +0.7396 ns   hold +0.0862 ns   32.89 mW   drop 0.0558%
   rxbf_partition-165  setup +0.405 ns    hold +0.0862 ns   36.17 mW   drop 0.0613%
   hold/func/fast_1p32V_m40C 0.086184 ns, fifo[1].echo_fifo.write_word[3]$_DFF_P_/Q to
       fifo[1].echo_fifo.memory.memory/A_DIN[3]

Two targets were missed. The partition's hold of 0.086 ns is under the 0.09 ns target: the routed repair had read that
SRAM input at 0.109 ns in its own parasitics, extraction at 0.092 ns. The top's global routes overflowed 24 gcells
(release 1.4: 7) against 20, every one under the TopMetal1 straps at x 2664 and 2701 um in the north strip, where the
straps' via stacks to the rails take Metal2 to Metal5 tracks and the top's own logic gathers round the north ports
(``u_regs`` range and step flags, the AXI4-Lite slave, the TAP).

Top trials on run 1's partition
-------------------------------

Three placements of the top were tried at 4 threads in a scratch copy, each judged at global routing:

.. list-table::
   :header-rows: 1

   * - Change
     - Global routes over (gcells)
     - Result
   * - Placement density 0.55 instead of 0.70
     - 167
     - the logic moved into the west column (x under 100 um, y 1000 to 1200 um) and the north strip stayed crowded;
       dropped
   * - Partial blockages (20%) 12 um wide under the 22 TopMetal1 straps of the north strip between x 2100 and 2900 um
     - 46
     - first stopped the spare clusters (263 row points out of reach), then, laid after the spares, the legalizer
       (DPL-0033 on 44 fixed spares under a blockage); with the spares' columns left out, the logic squeezed between
       the straps and overflowed more; dropped
   * - Metal3 and Metal5 keep 95% of their tracks at the top instead of 85%
     - 3
     - detailed routing clean, flow setup +0.203 ns; the sign-off's timing at 165 MHz read +0.237 ns setup and
       +0.110 ns hold; kept (commit 3367e6d)

The overflow was one or two tracks in each gcell, so the 10% of track capacity that the adjustment gives back covers it
where spreading the cells did not.

Run 2, flow of commit 7633046
-----------------------------

Commit 7633046 lets the routed repair aim at 0.12 ns of hold (``eco_hold_margin``) while the earlier stages keep 0.1 ns.
Both levels were laid out again at 8 threads. The partition's stages up to routing report the figures of run 1, and
its ECO stage added the hold buffers. Final DEFs: partition sha256 02e0b9f25cfd56c0, top 515dc28a4c3ef2cd.

.. code-block:: text

   stage       partition setup / hold     top setup / hold      (flow's timer at 165 MHz, slow / fast)
   global      0.456 / 0.062              0.053 / 0.015
   route       0.330 / 0.078              0.020 / 0.056
   eco         0.313 / 0.127              0.021 / 0.141
   global routes over: partition 16 gcells, top 3 gcells

All four sign-off runs passed with ``--record``, both modes, the workload as the power run:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Workload power (mW)
     - Drop
   * - 2026-12-25-partition-signoff-1.5 (150 MHz)
     - SIGNOFF PASS, 29 checks
     - +0.739
     - +0.129
     - 32.90
     - 0.055%
   * - 2026-12-25-partition-signoff-165
     - SIGNOFF PASS, 29 checks
     - +0.394
     - +0.129
     - 36.18
     - 0.061%
   * - 2026-12-25-top-signoff-1.5 (150 MHz)
     - SIGNOFF PASS, 30 checks
     - +0.824
     - +0.135
     - 146.99 (block)
     - 0.436%
   * - 2026-12-25-top-signoff-165
     - SIGNOFF PASS, 30 checks
     - +0.218
     - +0.135
     - 161.65 (block)
     - 0.480%

The worst paths at 165 MHz after run 2 (run 3 below changes only the top's output paths):

.. code-block:: text

   partition  setup/func/slow   0.39399 ns, delay_accum.channel[11].slope[1]$_DFF_P_/Q to
              delay_accum.channel[11].accumulator[19]$_DFF_P_/D
   partition  output_setup      0.55433 ns, chan_stage.chan_out_data[74]$_DFF_P_/Q to chan_out_data[74]
   partition  hold/func/fast    0.1286 ns, fifo[2].echo_fifo.sram_address[3]$_DFF_P_/Q to fifo[2].echo_fifo.memory.memory/A_ADDR[3]
   top        setup/func/slow   0.21832 ns, u_part3/sum_out_data[3] to u_output_stage.round_data[9]$_DFF_P_/D
   top        output_setup      0.31949 ns, u_part2/scan_out[3] to scan_out[11]
   top        min_period        0.31259 ns, u_part0/clk
   top        hold/func/fast    0.13537 ns, adc_data[75] to u_aligner.data_pin[75]$_DFF_P_/D

The 165 MHz top's log shows its testbench at the grade's period (``test arm_first, seed 1, clk 6.060 ns``), its
``power`` item "the workload test=workload runs clk at 6.06 ns, and the mode func signs it off at 6.06 ns", and its 12
bench runs, the reset and TAP runs among them, pass (review rows S2 and S3). The block's workload power at 165 MHz is
1.10 times that at 150 MHz.

The first 150 MHz run of the top read 160.13 mW, because the sign-off took the partition's verdict and power from the
165 MHz partition run that it found under ``build/signoff`` (``levels rxbf_partition
build/signoff/rxbf_partition-165/report.json says PASS``). Both top configurations now name their partition run, and
the run again read 146.99 mW with ``build/signoff/rxbf_partition/report.json``; its record replaced the first one's.

Run 3, flow of commit 3ce8f80
-----------------------------

The hand-off read-back at 165 MHz failed on run 2's top: ``scan_out[11]`` had +0.0305 ns of setup in the layout's
own timing and -0.0043 ns through the views (the sign-off read +0.319 ns, counting port budgets from the mean arrival
differently). The path carried two delay cells that the repairs before routing had added for hold:

.. code-block:: text

   3.6739    4.5825 ^ u_part2/scan_out[3] (rxbf_partition)
   0.6763    5.2588 ^ hold8582/X (sg13g2_dlygate4sd3_1)
   0.5976    5.8564 ^ hold8412/X (sg13g2_dlygate4sd3_1)
   hold at fast on the routed top: scan_out[11] 0.707 ns, the two cells 0.254 and 0.239 ns

Every scan output had two, with 0.66 to 0.71 ns of hold. Commit 3ce8f80 lets the top's ECO stage take out a delay
cell on an output port's path where the port has less than 0.3 ns of setup at slow, the cell's fan-out ends at that
port alone, and the port keeps 0.12 ns of hold without it: 22 cells went, then the routed repair ran as before. The
stage's change report (``eco_changes.rpt``) starts after this step, so the 22 cells are listed only in its log
(``trimmed 22 delay cells from output ports: ...``). The step cures the cells where they do harm; why the repairs
before routing put two delay cells on every scan output, whose hold did not need them on the routed top, was not
found, and the same flow may do so on other output paths that keep more than 0.3 ns of setup. The
partition's final DEF is run 2's byte for byte; the top's is sha256 8228192098d571c6. Both top runs were signed off
again with the record (a first 165 MHz top run stopped in ``power``, ``ir``, ``drc``, ``lvs`` and ``levels`` because
it started while the partition's 165 MHz run, repeated for its shift constraints, had not yet written its report).

.. code-block:: text

   rxbf_top      setup +0.82166 ns   hold +0.1354 ns   146.99 mW   drop 0.436%   output setup +1.252 ns
   rxbf_top-165  setup +0.21566 ns   hold +0.1354 ns   161.65 mW   drop 0.480%   output setup +0.646 ns
   setup/func/slow_1p08V_125C 0.21566 ns, u_part3/sum_out_data[3] to u_output_stage.round_data[9]$_DFF_P_/D
   output_setup/func/slow_1p08V_125C 0.64602 ns, u_part1/scan_out[3] to scan_out[7]

The partition's 165 MHz run was repeated once with ``RXBF_GRADE`` set in its scan shift mode too (commit 5f8f120),
so that its shift port budgets are the grade's 3.18 ns: SIGNOFF PASS, 29 checks, the same figures.

Project checks on the final layouts
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 150 MHz
     - 165 MHz
   * - Flat timing, slow setup / fast hold
     - +0.803 / +0.077 ns
     - +0.197 / +0.077 ns
   * - Register skew across the hierarchy, slow / fast
     - 0.278 / 0.167 ns over 19,697 registers
     - the same (the period does not enter)
   * - Drop across the hierarchy at 1.25 times the workload, VDD
     - 0.603%
     - 0.663%
   * - Shift run 2026-12-25-shift-1.5, worst window / workload
     - partition 18.00 / 32.90 mW (0.547), block 75.58 / 146.99 mW (0.514)
     - partition 18.00 / 36.18 mW (0.497), block 75.58 / 161.65 mW (0.468)

The shift run was made on run 2's layouts and again on run 3's (``tools/shift_power.sh partition top tables``,
3 threads), with the same worst windows to the 0.001 mW. The workload stays the peak at both levels and both grades. The SRAMs lead their level's registers by 0.417 to
0.577 ns at slow and 0.170 to 0.235 ns at fast. The floorplan check finds 34 and 37 complete spare clusters, every
placed cell within 200 um of one (farthest 161.8 um in the partition, 161.1 um at the top). ``make frozen`` against
release 1.4, rebuilt from commit 9aee8bd, passes 4 of 4 items at both levels (ports, pins, pin order, outline).

The flat timing's worst hold at fast is an ADC input (``adc_data[75]`` to ``u_aligner.data_pin[75]``), 0.077 ns,
where the top's sign-off reads 0.135 ns on the same path; release 1.4's flat hold was 0.105 ns. It was not worked on.
Release runs
------------

``signoff run --release`` on the final layouts, each level and grade in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Mutants caught, all / control
     - Survivors
   * - partition, 150 MHz
     - SIGNOFF PASS, 30 checks
     - 93.3% / 95%
     - 6, 17 (all), 99 (control)
   * - partition, 165 MHz
     - SIGNOFF PASS, 30 checks
     - 93.3% / 95%
     - 6, 17 (all), 99 (control)
   * - top, 150 MHz
     - SIGNOFF PASS, 31 checks
     - 100% / 100%
     - none
   * - top, 165 MHz
     - SIGNOFF PASS, 31 checks
     - 100% / 100%
     - none

The partition's 150 MHz release run was made before commit 5f8f120 named ``RXBF_GRADE`` 150 in its shift mode, on
the same partition DEF; the grade file's default is 150, so its constraints resolve the same. The 165 MHz partition
run was made after it. The surviving partition mutants are release 1.4's; the testbench is locked for this release,
so none gained a test.

Clean checkout
--------------

Release 1.5 is commit e422650. On clean checkouts of it, with empty build folders and the lock beside them,
``.ci/run`` passed 18 of 18 steps in 17 min 52 s, and ``make THREADS=8 signoff`` exited 0 in 1 h 42 min 18 s. Both
final DEFs were the ones above byte for byte (02e0b9f25cfd56c0 and 8228192098d571c6), all four sign-off runs gave
SIGNOFF PASS with the record check against ``runs/signoff.csv`` (partition 30 checks, top 31), and every project check
passed, releases 1.0 to 1.4 rebuilt among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean ``make signoff``
   * - Setup at 150 MHz, partition / top
     - +0.739 / +0.822 ns
     - +0.7395 / +0.8217 ns
   * - Setup at 165 MHz, partition / top
     - +0.394 / +0.216 ns
     - +0.394 / +0.2157 ns
   * - Hold, partition / top
     - +0.129 / +0.135 ns
     - +0.1286 / +0.1354 ns
   * - Workload power, partition / block, 150 and 165 MHz
     - 32.90 / 146.99 and 36.18 / 161.65 mW
     - 32.90 / 146.99 and 36.18 / 161.65 mW
   * - Drop, partition / top, 150 MHz
     - 0.055% / 0.436%
     - 0.0551% / 0.4361%
   * - Flat setup, 150 / 165 MHz
     - +0.803 / +0.197 ns
     - +0.803 / +0.197 ns
   * - Drop across the hierarchy at 1.25 times, VDD, 150 / 165 MHz
     - 0.603% / 0.663%
     - 0.602% / 0.662%
   * - Register skew, slow / fast
     - 0.278 / 0.167 ns
     - 0.278 / 0.167 ns

The drop across the hierarchy reads 0.001% lower in the clean run (the top's worst VDD drop 5.120 against 5.130 mV);
the README keeps the figures of the runs above. ``make release-1.5`` rebuilt both final DEFs byte for byte.

A first candidate, commit 60a5dbb, left ``release-1.4`` out of the project checks of ``make signoff``, whose frozen check
needs it. Its clean ``make signoff`` was stopped after the partition's 150 MHz sign-off (SIGNOFF PASS), the target was
mended in commit e422650, and both clean runs were made again on it (``.ci/run`` on 60a5dbb had passed 18 of 18 in
18 min 56 s).

Cells: partition 558,481 um2 (release 1.4: 547,615), top 203,764 um2 (197,577).
