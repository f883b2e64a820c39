Verification
============

The block is verified at the top level by one self-checking testbench (``tb/rxbf_tb.sv``) that drives the ADC stream, the
AXI4-Lite bus, the JTAG port, the line trigger and the three resets, and compares every output against the reference model
(``model/rxbf_model.py``). The model follows *Proustite-RXBF specification* at the frame level, bit for bit, and
``model/gen_cases.py`` writes each run's stream, register program and expected beam into ``tests/cases/``. The partition is
tested where it stands, as the four instances in the top, and on its own by a second testbench
(``tb/rxbf_partition_tb.sv``) for the line codes that the top's sequencer never sends and for the timing of its SRAM
accesses.

Runs
----

You run the top-level runs with ``tests/run_bench.sh``. The sign-off command runs the same fourteen in its limit of twelve
runs (``make bench``), two of which run two each: ``trigger`` and then ``abort_reset`` (``+test=trigger,abort_reset``),
and ``saturation`` and then ``beam_sat`` (``+test=saturation,beam_sat``). The testbench takes a comma-separated list of
runs and puts the block through the same start-up resets before each. The partition's configuration runs the same
twelve without ``abort_reset``, which aims at the top's sequencer, outside the partition.

The testbench runs at the ``clk`` period given by ``+period_ns`` (``PERIOD_NS`` for ``tests/run_bench.sh``), with
``axi_aclk`` at twice it and ``tck`` at 50 ns. The sign-off runs it at 6.666 ns for the 150 MHz grade and at 6.060 ns
for the 165 MHz grade, the same runs at both (``make bench`` runs both levels at both grades). At 6.060 ns the reset and
TAP runs see the grade's ratio of ``tck`` to ``clk``. The testbench and its cases are the same files at both grades, and
the cycle counts that they check do not change.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - The power virus: every channel a full-scale echo that flips sign every sample, every phase stepping each output
       sample, every weight 0xFFFF. Prints the mean cycles between beam samples and the latency.
   * - ``lines``
     - Random delay and weight profiles on three back-to-back lines, with no seed-step flag at a line start.
   * - ``switches``
     - Zone and step switches at the shortest step on every channel, a seed step on one channel, a delay running past the
       FIFO depth within a zone.
   * - ``framing``
     - Short, long and split beat runs at every position, the five-cycle guard, gaps between samples.
   * - ``reset_phase``
     - Core reset released at each beat position and in the idle cycle, with the latency measured after each.
   * - ``registers``
     - The whole register map, strobes, DECERR, W1C against an event in the same cycle, host table traffic during a line.
   * - ``tap``
     - IDCODE, BYPASS, instruction capture, REGACCESS, and an AXI and a TAP access meeting on one register.
   * - ``resets``
     - Each reset alone in mid-traffic with AXI and TAP accesses pending, and an access in the first cycle after each.
   * - ``reset_sweep``
     - The resets at their minimum length alone and together from a random start, in each cycle of a TAP transfer, and the
       synchronizer bypass in test mode.
   * - ``arm_first``
     - A line armed in the first cycle after the core reset with the largest seed.
   * - ``trigger``
     - The line start at the trigger sample wherever the ARM write lands, early triggers, ABORT, and the switch wait
       after an end frame (below).
   * - ``saturation``
     - Overshooting full-scale input at phase 4, saturating the running sum both ways and the beam at its upper bound.
   * - ``beam_sat``
     - The BEAM_SAT event: beams at the smallest running sum that clamps and at the one below it, the lowest beam
       (which never clamps), W1C in the same cycle as a clamp, ``irq`` with bit 6 of IRQ_ENABLE set and clear, and
       EVENTS and IRQ_ENABLE over AXI4-Lite and the TAP.
   * - ``abort_reset``
     - A core reset while an aborted line waits for its end frame, once after an ABORT in the running state and once in
       the filling state, each followed by a whole line, which must set LINE_DONE, count in LINE_COUNT and raise
       ``irq``.

A register program cannot place a write in a given ``clk`` cycle, so ``beam_sat`` leaves the W1C against a clamp to the
testbench. While the beam clamps every 21 cycles and only BEAM_SAT is enabled, the testbench writes 1 to the bit 44 times,
each one cycle later after a clamp than the one before. The clears that drop ``irq`` give the cycles from a write's
acceptance to its clear, and so the cycle in which every clear lands. The check fails when a clear that lands with a clamp
drops ``irq``, when a clear between clamps leaves it high, when ``irq`` does not return in the cycle after the next clamp,
and when no clear lands with a clamp. The clamps are 21 cycles apart (samples 5, 5, 5 and 6 cycles apart) because a write
lands only in every other ``clk`` cycle, and an even spacing could miss every clamp.

The ``trigger`` run ends with a check of the 20-cycle switch wait of *Proustite-RXBF specification*, section *Line
sequencing*, timed from the ports alone. It resets the core and arms a line in the same stream hold, so that the load of
that line waits only for FIFO_READY, the launch of frame 256. It then aborts the line and writes ARM 8 to 20 cycles after
the ABORT, which lands the ARM after the end frame and before the wait runs out. The second load therefore waits for the
switch wait alone. Both loads carry zone 0 and step 0, so the second fill must follow the end frame by exactly 20 cycles
more than the first fill followed frame 256. Every sample around the two fills carries the trigger, which starts each line
on the third frame after its fill, and the testbench takes the fills and the end frame from the first and last beam pulse
of each line. The zone 0 words have no slope, so a beam sample does not depend on the frame on which its line started, and
the model gives the same beams at every latency corner.

A fill is seen only to the frame, so the run repeats the pair of lines five times and holds the stream for 0 to 4 cycles
after frame 256 and after the end frame. The earliest of the five fills of each kind then gives its time to the cycle.
The check fails when the two earliest fills differ by anything but 20 cycles, and when the five fills of either kind do
not fall on five different phases of the frame. The aborted first line leaves optional pulses that the second line's
optional pulses follow, so the case marks the first pulse of the second line, and the beam checker lets that line begin
late instead of taking its pulses for the cut-short line.

The ``abort_reset`` run stops the stream before each ABORT and starts it again only after the core reset, so that the
end frame that the ABORT asks for is never launched and the reset finds it pending. The model confirms this at every
corner when it writes the case. The next line must then end as any other (*Proustite-RXBF specification*, section
*Resets*). It reads LINE_COUNT and EVENTS before it enables LINE_DONE onto ``irq``, so that a line that ends without
LINE_DONE fails first on those reads. ``make bench-abort-reset-fault`` runs it on a copy of ``rtl/`` whose core reset
no longer clears the sequencer's ``aborting`` flag, which must fail on one of those reads. That target is a CI step and
part of ``make signoff``.

Partition runs
~~~~~~~~~~~~~~

The partition testbench drives the ports of one partition cycle by cycle from ``tests/cases/partition_RUN/``, which
``model/gen_partition_cases.py`` writes from the same reference model taken at 16 channels. From the end of the core
reset on it checks every cycle:

- ``sum_out_valid`` in P18 of each frame that gives an output, and nowhere else, with ``sum_out_data`` equal to the
  model's partial sum added to the ``sum_in`` driven in P16 of that frame (saturating, or alone with ``sum_in_valid``
  low),
- ``status_step`` and ``status_range`` against the model's flags in P1, and zero in every other cycle,
- ``chan_out_*`` against the ``chan_in_*`` of the cycle before,
- the SRAM accesses of the echo FIFOs: SRAM j is written in P(1+j) of every frame and read in P(2+j+q) of every
  active frame, which are the reads whose words a window takes, and is enabled in no other cycle,
- that the partition's own beats on ``chan_in`` are at least 5 cycles apart.

The testbench may not reach inside the partition, so the SRAM's pins are seen through its simulation model
(``tb/models/sram_256x64_monitor.sv``). The model keeps the kit's behavioural core and counts the reads, writes and
enables of all instances, and the testbench compares the counts of each cycle with the slots above. Reads are counted by
the cycles since the last write of their SRAM, and SRAM j is written a cycle after SRAM j-1, so the cycle of a read and
that distance tell which SRAM made it. The coefficient beats keep the sequencer's distances to each frame that carries a
code: none in the 20 cycles from the frame's own beat, and the last beat of a load at least 6 cycles ahead of it.
Wherever the partition must ignore an input (``sum_in`` outside P16, the bus fields of an idle cycle) the testbench
drives random values.

.. list-table::
   :header-rows: 1

   * - Run
     - ``part_index``
     - What it covers
   * - ``restart``
     - 1
     - Five start codes while running, two of them after new weights, a step and a zone with seed steps while
       running, zone and step while filling, a fill while running, and every code and the unused codes while idle.
   * - ``codes``
     - 2
     - 420 frames of random codes in every mode after 262 idle frames, with delays up to 255 samples, range errors,
       seed steps and full-scale data.
   * - ``gaps``
     - 3
     - Frames 5 to 23 cycles apart and idle stretches, a core reset within a line, start codes while running, and
       running sums that saturate both ways.
   * - ``close``
     - 1
     - Bad input: the ``restart`` case with one frame moved to 4 cycles after the frame before it, which the frame
       check must refuse.

You run them with ``tests/run_partition_bench.sh`` (``make partition-bench``, also part of ``make bench``), which
builds the bad input from the ``restart`` case and passes it only if the testbench fails on the frame check. The
sign-off command runs ``restart``, ``codes`` and ``gaps`` as an extra bench of the partition's configuration, where
they count for the coverage and mutant checks, and it uses the counting SRAM model in every run of the partition's
configuration, the twelve through the top included.

Clock gate runs
~~~~~~~~~~~~~~~

Two more testbenches in ``tests/gating/`` check the gates of *Proustite-RXBF specification*, section *Clock gating*. They
compute from the ports the cycles in which each gate must pass an edge and compare every gate's clock after each rising
edge of ``clk``, in functional mode and with ``scan_en`` or ``test_mode`` at 1. The partition testbench runs the
``restart``, ``codes`` and ``gaps`` cases. The top-level testbench runs a whole line and two aborted ones through
``rxbf_top`` with random host table accesses, at seeds 1 and 2.

The top-level testbench also checks when each coefficient load begins (section *Line sequencing*). It takes the launch of
each frame from the aligner's channel bus register and the reads from the pins of the table SRAMs. The load of the first
line waits only for FIFO_READY, and its first read gives the sequencer's read latency (2 cycles). After each start, zone
or step frame, the first read of the next load must follow exactly 20 cycles plus that latency after the launch. In the
armed state the load must begin that latency after the latest of the arm, the 256th frame and the 20 cycles after the
last code. The third line is armed about 12 cycles after the end frame of the second, so that the last of these cases
occurs. The cycle of the coefficient bus beat after its read is not checked, because the specification leaves it open.

These testbenches are the only check of the gates' test inputs. With ``scan_en`` or ``test_mode`` at 1 every gate is
open, and the registers behind the coefficient and channel bus then load those buses in cycles that carry no beat. The
specification leaves the bus contents of such cycles open, so no beam or register value is defined in that state, and
the top-level testbench cannot judge it.

You run both testbenches with ``tests/run_gating_bench.sh`` (``make gating-bench``). The runner also builds three copies
of ``rtl/`` with one line changed and passes each only if its testbench fails:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Run that must fail
   * - slope gate
     - the slope gate of every channel held open
     - partition, ``codes``
   * - switch wait
     - bit 3 of ``SWITCH_WAIT`` inverted where the wait starts, so the sequencer waits 28 cycles (mutant 107 of the top's
       sign-off run, which the top's bench runs let pass up to release 1.3)
     - top, seed 1
   * - weight gate test input
     - the test input of the slot 2 weight gate of every lane tied low (mutant 6 of the partition's release 1.3 run
       does this to lane 1 alone)
     - partition, ``restart``

TAP access against a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench in ``tests/tap_reset/`` checks the rule of *Proustite-RXBF specification*, section *Resets*, that a core
reset never changes the TAP's result while the TAP takes it. It drives ``rxbf_top`` through its JTAG pins, reads the ID word
by REGACCESS and, during every access, fails on any change of ``u_regs.tap_response`` or ``u_regs.tap_read_data`` while
``u_jtag_tap.core_request`` and ``u_jtag_tap.acknowledge_synced`` are both 1. An access without a reset first measures,
inside the design, the acknowledge and the TAP's edges E1 (first synchronizer stage takes the acknowledge) to E3 (the TAP
copies the result). Then for each ``clk`` cycle of the window from E1 to E3, one access meets a core reset of the minimum
4 cycles that falls after the acknowledge and whose first cycle after it ends in that cycle. Cycles that the reset cannot
reach this way are reached by stretching a ``tck`` low phase after the Update-DR by whole ``clk`` periods. After each case
the next capture must hold one whole result (OKAY with the ID word, or response 2 with data 0) and a following read must
return OKAY. At 6.666 ns the window has 16 positions, at 6.060 ns 18, and every position is covered.

You run it with ``tests/run_tap_reset_bench.sh`` (``make tap-reset-bench``, part of ``make bench`` and of CI), which
runs both periods and then a copy of ``rtl/`` whose core reset clears the TAP acknowledge again. The copy must fail, and
fails at 6.666 ns in the last 5 positions (11 to 15), where the refusal rewrites the result while the TAP takes it.

A zero-delay simulation cannot show the metastable or mixed capture that such a change causes in silicon, so the check
judges the change itself, and a whole result at the capture proves nothing alone. The cases are reads with a reset of
the minimum length and a fixed fine phase of ``tck``. Writes, longer resets and ``trst_n`` are not run in this testbench.

Results and acknowledges against a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset that falls between ``clk`` edges must not reach a flop that tells a host that a result is ready, or a result
register, before the next edge, or that edge can raise the acknowledge with a result taken partly before and partly
after the change (*Proustite-RXBF specification*, section *Resets*). No simulation without delays shows this, so
``scripts/check_reset_capture.py`` checks the structure of the gate netlist instead. With ``test_mode`` and ``scan_en``
held at 0 it traces the combinational cone of every input of ``u_regs.tap_acknowledge``, ``tap_response``,
``tap_read_data``, ``axi_acknowledge``, ``axi_active``, ``axi_unmapped`` and ``axi_read_data``: data, scan, reset and set
pins, and the enable and test pins of each clock gate in front of the clock pin. The cone ends at ports, flops, latches
and blocks. The check fails if it reaches the ``rst_n`` port, a flop or latch whose clear or preset pin has such a source
in its own cone, or an output of a block (a partition or an SRAM) that has one on an input. A flop that the ``rst_n``
port reaches only through a synchronizer's data pin changes only on ``clk`` edges and passes. The check also fails on a
group with no flop, on a cell or function that it cannot read, and on a net without a driver.

``make check-reset-capture`` runs it on the synthesized top and then on a bad input, a copy of ``rtl/`` whose aligner,
sequencer and register file take the asynchronously asserted core reset again, synthesized by the same target, which must
fail in all seven groups. ``make check-reset-capture-final`` runs it on the final netlist of the top's layout, which
serves both grades. Both are part of ``make signoff``, the first also of CI. The register file before the mend failed in
all seven groups, on its synthesized and on its final netlist: ``u_regs.access_busy``, ``out_of_reset``, the registers
that a read returns and the sequencer's ``table_done``, ``line_state`` and ``fifo_ready`` were cleared asynchronously
by ``u_core_reset``.

What it does not judge: it reads structure, not delays, so it does not show how near an edge a change may come. The
registers ``EVENTS`` and the channel flags sample the partitions' and the output stage's outputs, which the core reset
clears at once. A flop among them can take a changing input
at the edge before its own reset and go metastable, with the cycle after it to settle, as any flop that samples an
asynchronous input. Each event and flag bit is set on its own, so a read returns each as it stood at an edge. The
sign-off's slack check reports recovery and removal at the reset pins that the synchronizer drives. Whether it also
times the paths onward from those pins through each flop's output was not looked into. The acknowledge to the AXI slave
had this form before the change too.

Results
-------

The figures are from the sign-off runs of release 1.4 with the record, 2026-12-25-top-signoff-1.4 and
2026-12-25-partition-signoff-1.4, which run the twelve runs of the main testbench at both levels and the partition
testbench as an extra bench of the partition. At a release only the design's own bench counts, which gives the
partition 28 of 30 and 19 of 20 mutants (93.3% and 95%) and the same coverage.

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Partition
   * - Bench runs
     - 12 of 12 pass
     - 12 of 12 pass (through the top), 3 of 3 of the partition testbench
   * - bench_sample_cycles, bench_latency_cycles
     - 5, 34
     - 5, 34
   * - Coverage, lines and branches
     - pass (100% of lines, 99.7% of branches)
     - pass (100% of lines and branches)
   * - Mutants, all and control draws
     - 100% and 100% (mutant 107 caught by ``trigger``; 19 set aside by the sign-off's rule and drawn again)
     - 96.7% and 100% with the partition testbench, 93.3% and 95% by the main testbench alone (mutant 6 survives)

Surviving mutants
~~~~~~~~~~~~~~~~~

One partition mutant survives, ``delay_accum.channel[4].shift`` inverted. The inversion sits on the register's output,
which also feeds its own hold path, so after a frame loads the register it shows the inverted value in P1 and P3 and the
right one in P2 and P4, until the next frame loads it. Lane 1 reads it only in P2. A new value could reach P2 only
through a frame starting one cycle after the one before, and frames are at least 5 cycles apart, because the aligner
launches a new beat 0 at most once in 5 cycles. So no input within the specification shows the mutant. The partition
testbench asserts the rule on its own stimulus, and the ``close`` run shows that the assertion fails on frames 4 cycles
apart. Inverting the value where the lane reads it is caught at once.

At release 1.3 the design's own bench let four mutants pass. Top mutant 107, bit 3 of ``SWITCH_WAIT`` inverted so that
the sequencer waits 28 cycles, is now caught by the switch wait check of the ``trigger`` run. No input through the
ports of the top can show the other three, all in the partition:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports of the top cannot show it
     - Caught by
   * - 6
     - test input of the lane 1, slot 2 weight gate stuck at 0
     - It differs only while ``scan_en`` or ``test_mode`` is 1, where no beam or register value is defined (section
       *Clock gate runs*).
     - the partition clock gate testbench, on a copy with this change in every lane
   * - 17
     - ``sram_enable`` of FIFO 3 stuck at 1
     - The extra reads fall in cycles whose data no window takes, and a read changes no stored word, so only an access
       count shows them. The top-level testbench may not look inside the design for one.
     - the SRAM check of the partition testbench, one read too many in the first cycle that it judges after the reset
   * - 99
     - ``!code_start`` stuck at 1 in the accumulator's advance term
     - It differs only on a start frame in a partition that is already running. The sequencer sends start only in the
       filling state, after a fill that every partition takes in the same frame, and a core reset resets the sequencer
       and the partitions together, so a start never reaches a running partition.
     - the partition testbench, whose partition sums after a start while running differ from the model's

The partition testbench caught mutants 17 and 99 on scratch copies of the RTL (with the enable of every FIFO held high
for mutant 17), each in all three of its runs. It does not catch mutant 6, because it never raises the test inputs.

What is not verified
--------------------

The bench does not cover ARM landing between an ABORT and its end frame, LINE_COUNT wrapping past 65,535, or capture
cycles in scan mode. The sign-off's mutant check draws 50 mutants of the top, so a fault outside its draw can pass every run. The lost
reset of ``aborting`` did until the ``abort_reset`` run was added. The other resets of the top's units were not each
removed and run. Scan shift and the four-state check are in *Proustite-RXBF test*. The clock gate testbenches do not
check the two gates of the register file (STEP_LEN and IRQ_ENABLE, and the channel flags), so the gate in front of bit 6
of IRQ_ENABLE is checked only through the register reads of the top-level runs.

The SRAM counts are judged only in the partition testbench. The runs through the top count the accesses of their sixteen
SRAMs too, but judge only the beam. The partition testbench does not send coefficient beats closer to a coded frame than
the sequencer does, for which the specification defines no result.
