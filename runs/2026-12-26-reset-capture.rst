Results against a core reset, 2026-12-26
========================================

``rst_n`` is asserted asynchronously. Up to commit f4b3a68 the core reset synchronizer ``u_core_reset`` cleared the
register file's access state (``access_busy``, ``out_of_reset``), the registers that a read returns and the sequencer's
``table_done``, ``line_state`` and ``fifo_ready`` at once, whenever ``rst_n`` fell. When it fell shortly before the
``clk`` edge that completed a register access, the D inputs of the acknowledge and result flops were still moving at
that edge. Since commit 6fe7795 the TAP acknowledge has no reset, so that edge could raise it over a result taken partly
from the read and partly from the refusal, and the AXI4-Lite acknowledge, cleared only through a two-flop copy of
``rst_n``, could rise over a mixed word in the same way.

Commit a14f0ba (after 201008b) gives the aligner, sequencer and register file a reset of their own,
``u_core_sync_reset``: a two-flop synchronizer of ``rst_n``, bypassed in ``test_mode``, which asserts and releases on
``clk`` edges (the second or third after ``rst_n`` falls). The register file's own two-flop copy, which reset its
handshake flops, is replaced by it. The output stage and the partitions keep ``u_core_reset``, which asserts at once.
The two synchronizers release on the same edge unless ``rst_n`` rises at a ``clk`` edge and their first stages resolve it
differently.

The project's checks are in the commits. The specification, interface and guides say what now holds (commits bb3274b
and a14f0ba), and so do the crossing reasons in the top's sign-off configuration and the comments of the top's
constraints.

Structural check
----------------

``scripts/check_reset_capture.py`` traces the cone of every input of ``u_regs.tap_acknowledge``, ``tap_response``,
``tap_read_data``, ``axi_acknowledge``, ``axi_active``, ``axi_unmapped`` and ``axi_read_data`` with ``test_mode`` and
``scan_en`` at 0. It fails on a source that the core reset changes between ``clk`` edges (*Proustite-RXBF
verification*, section *Results and acknowledges against a core reset*). Synthesis runs at the layout grade (165 MHz),
and one layout serves both grades. The RTL was also synthesized with each grade's constraints (``make synth-top
LAYOUT_GRADE=150`` or ``165`` into a folder of its own) for this record:

.. code-block:: text

   netlist                                          flops changed between edges   verdict
   f4b3a68, synthesized at 150 MHz                  284 of 1,621                  RESETCAPTURE FAIL, 7 of 7 groups
   f4b3a68, synthesized at 165 MHz                  284 of 1,621                  RESETCAPTURE FAIL, 7 of 7 groups
   9f2b39b (same RTL), final netlist of the top     284 of 1,695                  RESETCAPTURE FAIL, 7 of 7 groups
   201008b, synthesized at 150 MHz                  4 of 1,620                    RESETCAPTURE PASS
   a14f0ba, synthesized at 165 MHz                  5 of 1,621                    RESETCAPTURE PASS
   a14f0ba, final netlist of the top                5 of 1,695                    RESETCAPTURE PASS
   bad copy of a14f0ba (three units on core_rst_n)  286 of 1,619                  RESETCAPTURE FAIL, 7 of 7 groups

   f4b3a68, tap_acknowledge:
   u_sequencer.table_done$_DFF_PP0_ (sg13g2_dfrbpq_1) reaches u_regs.tap_acknowledge$_DFFE_PP_ by _0731_ -> u_regs._1255_/A -> ...
     because u_sequencer.table_done$_DFF_PP0_ (sg13g2_dfrbpq_1), cleared or set through _1922_ <- _2021_/A0 <- _0736_
     because u_core_reset.stage2$_DFF_PN0_ (sg13g2_dfrbpq_1), cleared or set through rst_n
     because the core reset port rst_n

On a14f0ba the five flops that change between edges are ``u_core_reset``'s two stages and the output stage's
``beam_clamp``, ``round_valid`` and ``beam_valid``. None is in a checked cone. ``make check-reset-capture`` (synthesized
top and the bad copy) is a CI step and part of ``make signoff``, as is ``make
check-reset-capture-final``.

The directed TAP testbench (``make tap-reset-bench``) passes 16 of 16 positions at 6.666 ns and 18 of 18 at 6.060 ns on
a14f0ba, as on f4b3a68, since it simulates without delays. Its bad copy, whose register file resets the TAP acknowledge
again, now fails in positions 11 to 15 (13 to 15 before), because the register file enters reset two edges later. The
runner's edit was changed to the register file's reset port.

Layout runs
-----------

Only the top changed. Both runs used the unchanged flow at 8 threads. The partition's final DEF is release 1.5's
(02e0b9f25cfd56c0). Flow timer figures at 165 MHz, setup at slow and hold at fast:

.. code-block:: text

   run                              cts            global         route          eco            over   DEF
   2026-12-26-top-route-201008b     +0.154 +0.101  +0.263 -0.010  +0.141 +0.045  +0.141 +0.137  6      2ea3a19d568f385c
   2026-12-26-top-route-a14f0ba     +0.213 +0.101  +0.260 +0.006  +0.204 +0.026  +0.193 +0.137  2      073278e58e971382

The first layout, of 201008b, failed the sign-off at both grades in two checks (28 of 30 passed):

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
        fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must feed one flip-flop of its
        own clock and nothing else, and feeds u_core_reset.release_stage, u_core_reset.stage2
   FAIL  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sequencer.u_delay1.memory/A_CLK 0.6963 ns (at most 0.5952),
        u_sequencer.u_delay0.memory/A_CLK 0.6847 ns (at most 0.5952)

The first is a fault of that RTL: 201008b derived both copies from one first stage. a14f0ba uses two synchronizers,
each of whose first stage feeds only its second. The second was that layout's clock tree at the delay SRAMs. The
flow's gate does not read pin slews, so it passed. The layout of a14f0ba has 0.204 ns at the same pin at the typical
corner, and its worst slew at slow is 0.341 ns at an SRAM data pin. No change to the flow was made for it. The weakness
stays listed.

Sign-off
--------

All four runs on the layouts of a14f0ba passed with ``--record``, both modes, the workload as the power run:

.. code-block:: text

   2026-12-26-partition-signoff-a14f0ba      SIGNOFF PASS 29   setup +0.739  hold +0.129  32.90 mW  drop 0.055%
   2026-12-26-partition-signoff-a14f0ba-165  SIGNOFF PASS 29   setup +0.394  hold +0.129  36.18 mW  drop 0.061%
   2026-12-26-top-signoff-a14f0ba            SIGNOFF PASS 30   setup +0.826  hold +0.125  146.51 mW drop 0.454%
   2026-12-26-top-signoff-a14f0ba-165        SIGNOFF PASS 30   setup +0.220  hold +0.125  161.12 mW drop 0.499%
   setup/func/slow_1p08V_125C 0.2195 ns (165 MHz), u_part3/sum_out_data[3] to u_output_stage.round_data[12]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.12509 ns, u_sequencer.delay0_strobe[3]$_DFF_P_/Q to u_sequencer.u_delay0.memory/A_BM[29]
   drop/VSS 0.45358 % (at most 1.12), 5.44 mV at input5881; drop/VDD 0.42342 %, 5.08 mV at clkbuf_7_0__f_clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Layouts of 6fe7795
     - Layouts of a14f0ba
   * - Top setup at 150 / 165 MHz (sign-off)
     - +0.664 / +0.058 ns
     - +0.826 / +0.220 ns
   * - Flat setup at 150 / 165 MHz
     - +0.627 / +0.021 ns
     - +0.799 / +0.193 ns
   * - Top hold; flat hold
     - +0.137; +0.060 ns (adc_valid to ``u_aligner.valid_pin``)
     - +0.125; +0.094 ns (adc_valid to ``u_aligner.start``)
   * - Block workload power at 150 / 165 MHz
     - 146.79 / 161.43 mW
     - 146.51 / 161.12 mW
   * - Top drop, worse rail; across the hierarchy at 1.25 times, worse rail
     - 0.548% / 0.602%; 0.753% / 0.829%
     - 0.454% / 0.499%; 0.623% / 0.685% (VSS)
   * - Core skew, slow / fast
     - 0.259 / 0.190 ns
     - 0.260 / 0.163 ns
   * - Top synthesized cells; cell area after routing
     - 4,841; 199,205 um2
     - 4,864; 200,221 um2
   * - Top utilization, floorplan / placed
     - 31.0% / 34.6%
     - 31.0% / 34.7%
   * - Top spares
     - 37 complete, farthest cell 160.7 um
     - 37 complete, farthest cell 160.7 um

The 165 MHz top margin that was +0.058 ns is +0.220 ns on this layout: the worst path still runs from partition 3's
sum output into the output stage's rounding register. The changed RTL took the placer and the repairs to another
result. Nothing was worked on for it.

Project checks
--------------

On the same layouts, each run on its own with ``THREADS=8``, all passed, and each check's bad input failed as it must:
scan shift, four-state check, flat timing and skew at both grades, floorplan check, clock windows gate, the route
stage's stop on a covered pin, power scripts, timer correlation, drop across the hierarchy, tap currents, hand-off
read-back at both grades, chip route and clock trials, frozen against release 1.4 (4 of 4 at both levels), gating bench
(8 of 8), TAP reset bench, and both reset capture checks. Releases 1.0 to 1.4 and release 1.3's metal-only change did not
run here, since nothing that they read changed. They ran in the clean checkout's ``make signoff`` below.

Shift run 2026-12-26-shift-a14f0ba (``tools/shift_power.sh`` at 4 threads on copies of these layouts, 51 min) read the
worst shift window at 18.00 mW for the partition and 75.51 mW for the block (window 5, random vector), 0.547 and 0.515 of
the 150 MHz workload and 0.497 and 0.469 of the 165 MHz one, so the workload stays the peak.

``signoff run --release`` passed on the same layouts at both levels and both grades: partition 30 checks, survivors 6, 17
and 99 as at release 1.5, and top 31 checks with no survivor.

On clean checkouts of commit 7b98c58 with empty build folders, ``.ci/run`` passed 20 of 20 steps in 19 min 11 s, and
``make THREADS=8 signoff`` exited 0 in 1 h 41 min 35 s (6,095 s). It wrote the same final DEFs (02e0b9f25cfd56c0,
073278e58e971382), its four sign-off runs gave SIGNOFF PASS with the record check against ``runs/signoff.csv``
(partition 30 checks, top 31), and every project check passed with the figures above (flat setup +0.799 / +0.193 ns,
flat hold +0.094 ns, skew 0.260 / 0.163 ns), including the rebuilds of releases 1.0 to 1.4, release 1.3's metal-only
change and its proof against release 1.4's RTL, and both reset capture checks.

Commits aacf222, e2701f6 and 28904ff then tidied the reset capture check's code, with the same results on the
synthesized, final and bad netlists and on f4b3a68's synthesized top. The last one reads the Liberty with the group
reader of the hand-off read-back instead of a parser of its own, which had taken ``sg13g2_sdfbbp_1``'s next state as D
(the cell is not in the top). ``.ci/run`` passed 20 of 20 steps on clean checkouts of e2701f6 (22 min 32 s) and 28904ff
(20 min 4 s).
