Design review
=============

The architecture was reviewed before design work by reading it against the requirements and working concrete cases through
it. Each finding below gives the failing case, its severity, the fix now in *Proustite-RXBF specification* (or the reason for
none), and the test or run that covers it. Bench results are from the twelve runs on commit a9fa786, and layout results
from the release 1.2 layouts (flow of commit 620f9d2, with spare cells) and the sign-off runs recorded with them,
2026-12-24-partition-signoff-620f9d2 and 2026-12-24-top-signoff-620f9d2, with the release 1.1 figures where they
differ.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - R1
     - The stream has no beat number, so a core reset released inside a sample or a lost beat shifts every later beat to the
       wrong partition for good.
     - high
     - The aligner starts a sample only on a valid beat after an idle cycle, waits for an idle cycle after reset, pads a short
       run with zeros and drops extra beats, with the FRAMING event.
     - Bench runs ``framing`` and ``reset_phase``: reset released at each beat position, short, long and split runs. Passes.
   * - R2
     - A free-running frame made the latency depend on the reset phase (34 to 38 cycles).
     - high
     - Each beat is launched as it arrives, and the frame of each partition starts from its own beat.
     - Bench ``reset_phase``: latency at every stream phase and after a one-cycle gap. Passes.
   * - R3
     - A gap inside a sample launched half a sample, so channels 32 to 63 joined the wrong sample.
     - high
     - Covered by the framing rule of R1.
     - Bench ``framing``: a gap at each position inside a sample. Passes.
   * - R4
     - A toggle handshake replays the last TAP access after a core reset and invents one after a TAP reset. An AXI access
       accepted before a core reset never completes.
     - high
     - Four-phase handshakes, unreset synchronizers, a TAP request pending as the core leaves reset answered with an error and
       not performed, SLVERR for an AXI access that meets a core reset.
     - Bench ``resets``: each reset alone with TAP and AXI accesses pending. Passes.
   * - R5
     - A one-cycle strobe between ``axi_aclk`` and ``clk`` is lost in one phase, and a request held for one ``axi_aclk`` cycle is
       taken twice.
     - medium
     - Every request and acknowledge between the two clocks is a level held until the other side answers.
     - Bench ``axi``: accesses delayed by arbitration into both phases of ``axi_aclk``. Passes (run ``registers``).
   * - R6
     - With TopMetal1 only in the channels, the top drops 1.3% to 2.6% at the virus power against its 1.12%, and the partition's
       IR run does not count the drop along its TopMetal1 pins.
     - high
     - Each partition reserves TopMetal1 tracks for the top, its abstract obstructs only its own shapes, and its IR run takes
       its sources where the top's TopMetal2 straps land.
     - Floorplan and grid of the partition (reserved tracks). The partition reserves 10% of its width a rail. The partition's sign-off drop check, fed at the 330 and 315 points where the top's TopMetal2 straps land, passes at 0.672 mV (0.056%) at the workload; the top's, fed at its six taps a rail, at 6.10 mV (0.508%), and the two together at 0.705% at 1.25 times (runs of both levels' whole sign-off).
   * - R7
     - A lane's slots and the lane skew span 7 cycles, so one shadow-to-active copy gives some channels wrong coefficients at a
       switch, and the coefficient bus could overwrite a shadow that partition 3 has not yet read.
     - medium
     - Coefficients are taken at the tap read and travel with the data, and the sequencer waits 20 cycles after each code before
       it sends coefficients.
     - Bench ``switches``: step and zone switches at the shortest step, every channel against the model. Passes.
   * - R8
     - Without fill and end codes every line start looked like a seed step, and the lanes could not be gated between lines.
     - medium
     - The mark field carries fill, start, zone, step and end.
     - Bench ``random``: back-to-back lines with no seed-step flag. Passes.
   * - R9
     - The sticky seed-step bit had no output, so the host always read it clear.
     - medium
     - ``status_step`` pulses per channel and the register file keeps STEP_FLAGS.
     - Bench ``switches``: a jumped seed on one channel sets only its bit. Passes.
   * - R10
     - A line armed right after reset with a large seed reads FIFO words never written.
     - medium
     - The sequencer starts no line before FIFO_READY (256 frames since the core reset).
     - Bench ``arm_first``: arm in the first cycle after ``rst_n`` with the largest seed, and the four-state run shows no X on the beam. Passes, and the four-state check of *Proustite-RXBF test* passes.
   * - R11
     - At 2 lanes the latency is 39 cycles and a sample takes 8, so both locked goals fail, and at 3 lanes the frame is not whole.
     - medium
     - The frame is max(ceil(16/LANES), 5). The goals hold at 4 lanes only, and the RTL is built at 4.
     - First synthesis at 4 lanes: 27,246 cells a partition, within 3% of the estimate.
   * - R12
     - With the top's ``clk`` registers balanced to the partitions' insertion and ``axi_aclk`` near zero, about 70 bits need 3 ns
       of hold padding.
     - medium
     - The ``axi_aclk`` tree is balanced to the ``clk`` registers that it talks to, within 0.3 ns at both corners.
     - Flat timing on the routed levels of release 1.2: worst pair 0.126 ns at slow, 0.061 ns at fast, with the
       ``axi_aclk`` chain set on trial routes of the clock tree stage and the partitions on a spine of their own.
       Passes (release 1.1: 0.095 and 0.054 ns; release 1.0: 0.121 and 0.054 ns; earlier databases reached -0.389 ns
       before the balance aimed at the middle of the exchange registers).
   * - R13
     - The outline has 3% to spare under 7 mm2, and raising the utilization relaxes a target.
     - medium
     - The first synthesis reports area by unit, and a misfit is recorded with its figures before the outline is frozen.
     - First synthesis and floorplan: the die fits (6.997 mm2), but the top's own area is used at 31.2% against 64% (34.9%
       placed in release 1.2 with the spare cells, 33.9% in release 1.1). Listed as a miss.
   * - R14
     - The SRAM's clock-to-output of about 5.2 ns leaves 0.7 ns for wire and skew, and its inputs need about 1 ns of hold, so a
       late SRAM clock fails both.
     - medium
     - Read data is registered at the SRAM pins, inputs come from registers, the SRAM is clocked early, and hold padding is
       counted in the band area.
     - SRAMs lead by 0.466 to 0.580 ns after routing (release 1.2, slow corner, flat; release 1.1: 0.421 to 0.560 ns);
       routed setup and hold pass at both levels in sign-off and flat. The table SRAMs hang behind a buffer at their tree net, since
       one hung straight on a tree net made its branch 0.27 ns later.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - S1
     - A line started when the ARM write and the preload finished, so a bus delay of one cycle moved the whole line by a sample
       against the echo, unflagged.
     - high
     - ``adc_line_start`` marks the trigger sample with beat 0. ARM only preloads and fills, the window is kept current while
       the line waits, and the start code goes with the frame after the trigger sample. An early trigger sets TRIGGER_EARLY.
     - Bench ``trigger``: the first beam sample leaves 34 cycles after the trigger sample wherever the ARM write lands, and an
       early trigger is flagged. Passes.
   * - S2
     - An AXI or TAP reset alone cleared flops that the running core samples without a synchronizer, so the core could take a
       partly cleared address, and a completion held for a lost acknowledge was taken by the next read.
     - high
     - Flops that drive a level across the AXI boundary are reset only through a reset asserted on their own clock, payload
       registers are unreset, and the TAP crossing uses unreset synchronizers with the four-phase rule.
     - Bench ``resets`` and ``reset_min``: each reset alone and at its minimum length in every cycle of a transfer. Passes.
   * - S3
     - Completing a short run with zero beats collided with the next run's beat 0, giving frames under 5 cycles and one sample
       turned into two.
     - high
     - No beat 0 is accepted within 5 cycles of the last one. The current sample is completed with zeros and other beats are
       dropped.
     - Bench ``framing``: a lost beat followed by the next sample at the shortest spacing. Passes.
   * - S4
     - The delay limit covered only the seed, so a legal zone could run the accumulator past 256 samples and wrap unflagged.
     - medium
     - A carry out of the accumulator pulses ``status_range`` for that channel, kept in RANGE_FLAGS and the RANGE event.
     - Bench ``switches``: a slope that runs one channel past the depth within a zone. Passes.

Review of the clock gates of release 1.3
----------------------------------------

Release 1.3 gates the registers that the workload clocked in every cycle while they loaded at most once a frame
(*Proustite-RXBF specification*, section *Clock gating*). The change was read against the specification and the
pipeline table, cycle by cycle, before its layout was judged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - G1
     - A gate whose enable is stuck open changes no output, so every functional test passes on it and only the power
       shows the fault.
     - medium
     - Each new gate has its opening cycles stated in the specification, and a testbench in files of its own judges the
       gated clock against them from the ports.
     - ``make gating-bench``: 6 runs pass; a copy with the slope gate held open fails with 68,288 mismatches.
   * - G2
     - The active weights take the free clock through their own gates, not the lane's gated clock, so a switch frame
       while the lane is stopped would load a weight that the lane never uses.
     - low
     - None needed. A switch frame is active, and lane j runs from P(1+j) to P(12+j) of every active frame, which holds
       the weight's cycle P(1+j+q).
     - Gating bench, active weight openings; bench ``switches`` passes unchanged.
   * - G3
     - The ``sum_in`` data register now keeps an old sum while ``sum_in_valid`` is 0, so a partition that took it then
       would add a stale sum.
     - medium
     - The partition sum adds zero unless the registered ``sum_in_valid`` is 1, as before, and the specification states
       that the register may hold an older sum.
     - Partition bench ``gaps`` and top bench ``workload`` pass unchanged.
   * - G4
     - The accumulator's register used to hold its value in frames that leave D unchanged, so an enable that missed a
       case (fill, zone in run, step or none in run) would now load D + slope where D must stay.
     - high
     - The gate's enable is the load or the advance of the specification's table, and the register loads the seed on a
       load and D + slope otherwise.
     - Gating bench, accumulator openings in every mode and code; benches ``switches``, ``lines`` and ``workload`` pass.
   * - G5
     - The gated RTL is smaller, so the plan, which sizes the outline from the synthesized areas, shrank the partition
       and moved its supply straps and pins away from the release that the chip's floorplan holds.
     - high
     - The plan holds release 1.2's outline, grid pitch and west column.
     - Sign-off ``frozen`` against release 1.2 (ports, pins, pin order, outline): 4 of 4 at both levels, after the
       flow also held the pins (run record *Clock gates of release 1.3*).
   * - G6
     - A clock gate tied shut in front of the spare flip-flops saves their clock power, but the timer then takes the
       gate's output for a constant in both modes, so the scan input of the register after each spare flip-flop is
       timed in neither mode.
     - medium
     - Each cluster's gate is tied open (``GATE`` high, ``SCE`` on ``scan_en``), so the spare flip-flops are clocked
       as before and a later change in metal can gate them.
     - Run F of *Spare cells at lower cost*: the partition's sign-off failed ``constrained`` on 49 scan inputs; with
       the gate open, both levels pass ``constrained`` (runs 2026-12-24-partition-signoff-df30a15 and
       2026-12-24-top-signoff-8b53bc7). The check run again alone on run F's layout gave ``endpoints/func`` and
       ``endpoints/shift`` each with 49 unconstrained ``SCD`` pins, and in the shift mode's session, with
       ``scan_en`` and so ``SCE`` at 1, the timer set the gate's ``GCLK`` and the spare flip-flop's clock pin to the
       constant 0 (run record *Release 1.4*, section *Spare clock gate tied low*).

Review of release 1.4
---------------------

Release 1.4 takes BEAM_SAT into the RTL from the metal-only change of release 1.3 and lays out both levels again. The
findings below came from its build, its testbench and the hand-off of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - H1
     - RTL written again by hand for a change that was signed off as a patch could differ from the patched copy in a
       way that no test sees.
     - high
     - The patch is applied unchanged, and the changed top's final netlist is proved equal to the new RTL.
     - ``rtl/`` equals the signed-off copy's (empty diff); ``make equiv-release-1.3-eco`` EQUIVALENT with
       ``scan_en`` at 0, and NOT-EQUIVALENT on release 1.3's base top (run record *Release 1.4*).
   * - H2
     - The table SRAMs were hung on the clock tree before the second round of subtree delays, which moved the mean
       of the top's registers later by up to 0.13 ns, so an SRAM's clock lead left its window.
     - medium
     - The SRAMs are hung on the second trial route, after both rounds, and the loop runs at least three rounds.
     - Top clock tree stage: u_apod1's lead 0.562 ns (fail) before, 0.516 ns after; all leads in their windows.
   * - H3
     - A repair round that never runs in any recorded layout cannot be shown to work.
     - low
     - The ECO stage's second hold round was taken out. Sign-off judges hold at the fast corner as before.
     - Every recorded ECO log shows the hold after the first round at or above the margin; partition final DEF
       unchanged by the removal.
   * - H4
     - The shift power script read the layout files in place, so a layout rebuilt during its 45-minute run would have
       been mixed into its result.
     - medium
     - The script copies its inputs with a checksum manifest, runs on the copies and refuses when a source changed.
     - Bad-input case ``shift_inputs`` in ``make check-power``: refused.
   * - H5
     - Top mutant 107 (a switch wait of 28 cycles) passed the main testbench, and only an extra testbench caught it.
     - medium
     - The ``trigger`` run times the switch wait from the ports.
     - Mutant 107 fails ``trigger`` (waited 28 cycles, expected 20). Partition mutant 6 still survives the main
       testbench, since no port shows it (*Proustite-RXBF verification*, section *Surviving mutants*).
   * - H6
     - With ``eco/`` empty, a metal-only target could pass on nothing.
     - low
     - ``make eco-metal`` and ``make eco-metal-signoff`` stop with a message when ``eco/`` holds no change.
     - Both exit with an error on the empty folder.

Review of the 165 MHz speed grade
---------------------------------

The speed grade of 165 MHz (*Proustite-RXBF timing*, section *Speed grades*) was reviewed before its layouts were
closed. The findings below are covered by the 165 MHz sign-off runs 2026-12-25-partition-signoff-165 and
2026-12-25-top-signoff-165, the 150 MHz sign-off runs 2026-12-25-partition-signoff-1.5 and
2026-12-25-top-signoff-1.5, and shift run 2026-12-25-shift-1.5, all on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - S1
     - The grade's power and drop were scaled from the 144.73 mW that the release 1.4 sign-off measured, while the
       architecture's power budget still gave the estimate of 0.25 A to 0.35 A made before the first layout. Scaled
       from that estimate, the top's drop at 165 MHz would be 1.25% to 1.74% against its 1.12%.
     - medium
     - The grade's budgets name the measured figure, and the estimate is marked as replaced (*Proustite-RXBF power*,
       section *Drop limits*). Each grade's drop is judged on its own measured workload power, at 1.25 times the
       greater of that and the measured shift power.
     - ``power`` and ``ir`` of runs 2026-12-25-partition-signoff-165 and 2026-12-25-top-signoff-165: 36.18 mW a
       partition and 161.65 mW for the block, drop 0.061% and 0.480% against 0.48% and 1.12%. The drop across the
       hierarchy at 165 MHz is 0.663% at 1.25 times, against 2%. Shift run 2026-12-25-shift-1.5 on the new layouts:
       the worst window is 0.497 and 0.468 of the 165 MHz workload, so the workload stays the peak. Passes.
   * - S2
     - A 165 MHz run that reused the 150 MHz testbench at 6.666 ns would read its activity per second, and so its
       power and drop, about 9% low.
     - medium
     - The 165 MHz configuration runs its testbench at 6.060 ns from a design description of its own
       (``make grade-designs``), with the workload among its runs.
     - The logs of runs 2026-12-25-partition-signoff-165 and 2026-12-25-top-signoff-165 show the testbench at
       ``clk 6.060 ns``, and their ``power`` item the workload at 6.06 ns. Their workload power is 1.10 times that
       of runs 2026-12-25-partition-signoff-1.5 and 2026-12-25-top-signoff-1.5 (36.18 against 32.90 mW, 161.65
       against 146.99 mW). Passes.
   * - S3
     - A reset's minimum length counted in cycles of one clock shrinks in nanoseconds when only ``clk`` speeds up. The
       specification's ``rst_n`` minimum of 4 ``clk`` cycles clears only ``clk`` logic, and the core answers a TAP
       request that it finds pending after its reset with the error response, so the rule holds as written, but no
       testbench run had seen the ratio of ``tck`` to ``clk`` at 165 MHz.
     - medium
     - None needed in the specification. The 165 MHz testbench runs the reset and TAP cases at 6.060 ns.
     - Bench runs ``resets``, ``reset_sweep``, ``reset_phase`` and ``tap`` at 6.060 ns in run
       2026-12-25-top-signoff-165, with the other eight runs. Passes.
   * - S4
     - Every ``clk`` port path loses 0.606 ns. The beam output keeps 3.36 ns of the 6.060 ns period after its 2.7 ns
       output delay, less the 0.2 ns of uncertainty, so a port path with less than about 0.65 ns of slack at 150 MHz
       fails at 165 MHz.
     - medium
     - Port budgets count from the mean clock arrival at the registers. The port paths are read from the 150 MHz
       sign-off first, and those under 0.65 ns are fixed at their cause (register placement near the pin,
       repeaters).
     - Release 1.4's 150 MHz sign-off had every top port path at or above 0.714 ns and the partition's outputs at
       0.751 ns, so none needed work. Runs 2026-12-25-partition-signoff-165 and 2026-12-25-top-signoff-165: port
       budgets and setup pass, partition output setup +0.554 ns, top output setup +0.646 ns, top setup +0.216 ns on
       a partition output to the output stage. Passes.
