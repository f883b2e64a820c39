Verification
============

The block is verified at the top level by one self-checking testbench (``tb/rxbf_tb.sv``) that drives the ADC stream, the
AXI4-Lite bus, the JTAG port, the line trigger and the three resets, and compares every output against the reference model
(``model/rxbf_model.py``). The model follows *Proustite-RXBF specification* at the frame level, bit for bit, and
``model/gen_cases.py`` writes each run's stream, register program and expected beam into ``tests/cases/``. The partition is
tested where it stands, as the four instances in the top.

Runs
----

You run all of them with ``tests/run_bench.sh``. The sign-off command runs the same twelve runs (``make bench``).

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
     - The line start at the trigger sample wherever the ARM write lands, early triggers, ABORT.
   * - ``saturation``
     - Overshooting full-scale input at phase 4, saturating the running sum and the beam both ways.

Results
-------

Figures are from the sign-off command's ``lock,design,bench,mutants`` and ``coverage`` runs on commit a9fa786.

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Partition
   * - Bench runs
     - 12 of 12 pass
     - 12 of 12 pass (through the top)
   * - bench_sample_cycles, bench_latency_cycles
     - 5, 34
     - 5, 34
   * - Coverage, lines and branches
     - pass (397 of 398 branches)
     - pass
   * - Mutants, all and control draws
     - 30 of 30, 20 of 20
     - 28 of 30 (1 proved equal), 19 of 20 (1 proved equal)

Surviving mutants
~~~~~~~~~~~~~~~~~

Three partition mutants survive. They were probed on scratch copies of the RTL, and none can be seen at the top's ports:

- ``delay_accum.channel[4].shift`` inverted. The inversion sits on the register's output, which also feeds its own hold
  path, so the register shows the inverted value only in P1 of a frame, and lane 1 reads it in P2. Frames are at least 5
  cycles apart, so the value read is always the right one. Inverting the value where the lane reads it is caught at once.
- ``!code_start`` stuck at 1 in the accumulator's advance term. It differs only for a start code arriving while the
  partition is already running, which the sequencer never sends. Only a bench of the partition on its own could show it,
  so the rule stays untested.
- ``sram_enable`` of FIFO 3 stuck at 1. It adds SRAM reads in cycles whose data no window update takes, so it costs only
  power.

What is not verified
--------------------

The bench does not cover ARM landing between an ABORT and its end frame, LINE_COUNT wrapping past 65,535, or capture
cycles in scan mode. Scan shift and the four-state check are in *Proustite-RXBF test*.
