TAP result at a core reset, 2026-12-25
======================================

A core reset cleared the register file's TAP acknowledge at once. When ``rst_n`` fell after the TAP had taken the
acknowledge (its first synchronizer stage, edge E1) and before it copied the result (E3), the core saw the TAP's
request still up with the acknowledge low, refused it in the reset or in its first cycle after it, and wrote response
2 and data 0 into ``tap_response`` and ``tap_read_data``. That edge fell inside the TAP's capture window, so in silicon
the 34 capture flops could take a mix of the old and the new result, and the one-period bound from ``clk`` to ``tck``
did not cover it.

Commit 6fe7795 takes the core reset off ``tap_acknowledge``. The acknowledge falls only once the synchronized request
is low, and the result registers are written only on the edge that raises it, so they never change while the TAP takes
them. A request that the reset left unanswered is still refused with response 2 and not performed. The AXI4-Lite end
needs no change, because its clocks are synchronous and no reset rewrites its result. The crossing's reason in the
top's sign-off configuration and the reason of the ``clk``/``tck`` bounds in the top's constraints now say this.

Directed testbench
------------------

``tests/tap_reset/`` (``make tap-reset-bench``) places a minimum core reset, falling after the acknowledge, so that the
core's first cycle after it ends in each ``clk`` cycle from E1 to E3, and fails on any change of the result while the
TAP's request is up and its synchronized acknowledge is high:

.. code-block:: text

   register file of ef7a5f5:
   TAPRESET FAIL grade 150 MHz: 16 of 16 positions, 3 failures
   FAIL at 136856.313 ns, grade 150 MHz, case shift 0 position 13: result changed to response 2, data 00000000 while the TAP takes it
   TAPRESET FAIL grade 165 MHz: 18 of 18 positions, 4 failures
   register file of 6fe7795:
   TAPRESET PASS grade 150 MHz: 16 of 16 positions, 0 failures
   TAPRESET PASS grade 165 MHz: 18 of 18 positions, 0 failures
   bad case: pass, the bench refused the copy        (acknowledge reset by core_rst_n again, 3 failures)

The top-level testbench passed 13 of 13 runs on the mended RTL, and the four-state reset check (``make xcheck``) passed
its four cases, so the acknowledge without a reset leaves no X at the ports.

Layout
------

The RTL change is inside the top, so only the top was laid out again, by the unchanged flow at 8 threads (layouts of
commit 6fe7795). The partition's stages reran on the new machine and wrote the same final DEF as release 1.5 (sha256
02e0b9f25cfd56c0). The top's synthesis gave 4,841 cells instead of 4,956: the register file lost 90 cells, 31 of them
buffers, which is the logic optimizer's response to the changed reset and not a change of function (the equivalence
check and the bench pass). Final top DEF sha256 fc85ba33992281dd. The flow's timer read the top at 165 MHz:

.. code-block:: text

   stage    setup (slow)   hold (fast)
   cts      +0.271         +0.101
   global   +0.105         +0.066
   route    +0.018         +0.071
   eco      +0.018         +0.138
   global routes over: 3 gcells (release 1.5: 3)

Sign-off
--------

All four runs passed with ``--record``, both modes, the workload as the power run. The partition runs repeat release
1.5's figures on the same DEF.

.. code-block:: text

   2026-12-25-partition-signoff-6fe7795      SIGNOFF PASS 29   setup +0.739  hold +0.129  32.90 mW  drop 0.055%
   2026-12-25-partition-signoff-6fe7795-165  SIGNOFF PASS 29   setup +0.394  hold +0.129  36.18 mW  drop 0.061%
   2026-12-25-top-signoff-6fe7795            SIGNOFF PASS 30   setup +0.664  hold +0.137  146.79 mW drop 0.548%
   2026-12-25-top-signoff-6fe7795-165        SIGNOFF PASS 30   setup +0.058  hold +0.137  161.43 mW drop 0.602%
   setup/func/slow_1p08V_125C 0.058367 ns, u_part3/sum_out_data[4] to u_output_stage.round_data[1]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 layouts
     - Layouts of 6fe7795
   * - Top setup at 150 / 165 MHz (sign-off)
     - +0.822 / +0.216 ns
     - +0.664 / +0.058 ns
   * - Flat setup at 150 / 165 MHz
     - +0.803 / +0.197 ns
     - +0.627 / +0.021 ns
   * - Top hold; flat hold
     - +0.135; +0.077 ns (adc_data[75])
     - +0.137; +0.060 ns (adc_valid to ``u_aligner.valid_pin``)
   * - Block workload power at 150 / 165 MHz
     - 146.99 / 161.65 mW
     - 146.79 / 161.43 mW
   * - Top drop; across the hierarchy at 1.25 times (VDD)
     - 0.436% / 0.480%; 0.603% / 0.663%
     - 0.548% / 0.602%; 0.753% / 0.829%
   * - Core skew, slow / fast
     - 0.278 / 0.167 ns
     - 0.259 / 0.190 ns
   * - Top spares
     - 37 complete, farthest cell 161.1 um
     - 37 complete, farthest cell 160.7 um

The 165 MHz top path meets its limit of +0.05 ns by 8 ps. It runs from partition 3's sum output through the output
stage's carry chain, and carries two hold delay cells (``hold8781`` 0.27 ns and ``hold8610`` 0.63 ns at slow) from
the hold repair. The output stage's registers are clocked 2.0 ns after partition 3's clock pin at slow. Release 1.5's worst 165 MHz path ran through the same logic (``round_data[9]``), and its delay cells were not
compared. The top's worst drop moved to a clock buffer in the west column (``clkbuf_8_1_0_clk``, 6.57 mV at 150 MHz),
within the 1.12% limit. Neither was worked on.

Project checks
--------------

On the same layouts: flat timing at both grades, clock skew, timer correlation, drop across the hierarchy, tap
currents, hand-off read-back at both grades, the floorplan check, the chip route and clock trials, the gating bench and
the frozen check against release 1.4 passed, with each check's bad case failing as it must. Releases 1.0 to 1.4 were
rebuilt and release 1.3's metal-only change made again (``check-eco-metal`` equal DEF). ``equiv-release-1.3-eco`` failed
first: it compared release 1.3's changed netlist with this checkout's RTL, which no longer holds since the register
file's change (NOT-EQUIVALENT, as it must be). It now proves that netlist against the RTL of the rebuilt release 1.4,
the first with BEAM_SAT in its RTL (commit e9f7dc5), and passes.

Shift run 2026-12-25-shift-6fe7795 (``tools/shift_power.sh`` at 4 threads on copies of these layouts) read the worst
shift window at 18.00 mW for the partition and 75.58 mW for the block, 0.547 and 0.515 of the 150 MHz workload and
0.497 and 0.468 of the 165 MHz one, so the workload stays the peak.

``signoff run --release`` passed on the same layouts at both levels and both grades: partition 30 checks, survivors
6, 17 and 99 as at release 1.5, and top 31 checks with no survivor.

On clean checkouts of commit 9f2b39b with empty build folders, ``.ci/run`` passed 19 of 19 steps in 19 minutes, and
``make THREADS=8 signoff`` exited 0 in 1 h 23 min 26 s (5,006 s). It wrote the same final DEFs (02e0b9f25cfd56c0,
fc85ba33992281dd), its four sign-off runs gave SIGNOFF PASS with the record check against ``runs/signoff.csv``
(partition 30 checks, top 31), and every project check passed with the figures above (flat setup +0.627 / +0.021 ns,
skew 0.259 / 0.190 ns).
