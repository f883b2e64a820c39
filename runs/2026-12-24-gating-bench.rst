Clock gate testbenches, 2026-12-24
==================================

The RTL change that adds clock gates to the delay accumulators, the echo FIFO write words, the lanes' active weights,
the partition sum and the sequencer's table write data had no check of when each gate opens. Two testbenches under
``tests/gating/`` now compute the cycles of *Proustite-RXBF specification*, section *Clock gating*, from the ports and
compare them with every gate's ``gated_clk`` after each rising edge of ``clk``. All runs are on commit 92b2033 with the
uncommitted gating change of the RTL and the specification in the working tree, which the testbenches did not alter.

No gate opened in a cycle that the specification does not name, and none stayed shut in one that it names. No RTL or
specification change follows from these runs.

What was added
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tests/gating/rxbf_gating_check.sv``
     - The checker of one partition's gates, the checker of the four table SRAMs' write data gates, and the counts that
       they share.
   * - ``tests/gating/rxbf_gating_wires.svh``
     - A macro that wires the gated clocks of a partition instance to a checker.
   * - ``tests/gating/rxbf_partition_gating_tb.sv``, ``tests/gating/rxbf_top_gating_tb.sv`` and their ``.f`` lists
     - The partition testbench on the three partition cases, and the top-level testbench with two lines and host table
       accesses.
   * - ``tests/run_gating_bench.sh``, ``make gating-bench``
     - Builds both testbenches, runs the three partition runs and two top runs (seeds 1 and 2), then the bad case.
       The target is also in ``CI_STEPS`` and ``PROJECT_CHECKS``.
   * - *Proustite-RXBF verification*, section *Clock gate runs*
     - How to run the testbenches and what they judge.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make gating-bench``, from an empty ``build/gating_bench``
     - ``gating bench: 6 passed, 0 failed`` (five runs and the bad case)
     - 74 s, nearly all of it in the three builds. Each run takes under a second.
   * - ``make THREADS=4 partition-bench``
     - 4 passed, 0 failed (``restart``, ``codes``, ``gaps``, ``close``)
     - under a second, with its build kept from a first run
   * - ``signoff run -j 4 signoff/rxbf_top.toml --only lock,design,bench --out build/signoff/bench``
     - PARTIAL, 2 passed (design 14 of 14, bench 17 of 17), lock not applicable; bench_sample_cycles 5,
       bench_latency_cycles 34
     - 21 s

The sign-off's lock check was not applicable in this working tree, as it found no lock to compare against, so
``git status`` was taken instead: ``tb/`` and ``tests/cases/`` are unchanged.

Openings and shut cycles
------------------------

Each figure is summed over the gates of a kind (16 accumulator, 16 slope, 3 read copy, 4 write word and 16 weight
gates a partition, one ``sum_in`` and one ``sum_out`` gate, and four table SRAM gates at the top). The top's runs judge
all four partitions. Test edges are those passed with ``scan_en`` or ``test_mode`` at 1, 16 cycles each.

.. list-table::
   :header-rows: 1

   * - Gate kind
     - ``restart``
     - ``codes``
     - ``gaps``
     - ``top``, seed 1
     - ``top``, seed 2
   * - accumulator D, open / shut
     - 2,032 / 21,120
     - 4,432 / 64,144
     - 1,376 / 23,104
     - 49,216 / 396,800
     - 49,216 / 393,984
   * - active slope
     - 64 / 23,088
     - 288 / 68,288
     - 32 / 24,448
     - 576 / 445,440
     - 576 / 442,624
   * - read copy
     - 435 / 3,906
     - 1,053 / 11,805
     - 285 / 4,305
     - 9,420 / 74,208
     - 9,420 / 73,680
   * - echo FIFO write word
     - 988 / 4,800
     - 2,748 / 14,396
     - 692 / 5,428
     - 17,856 / 93,648
     - 17,632 / 93,168
   * - active weight
     - 192 / 22,960
     - 912 / 67,664
     - 64 / 24,416
     - 2,048 / 443,968
     - 2,048 / 441,152
   * - ``sum_in`` data
     - 458 / 989
     - 1,395 / 2,891
     - 501 / 1,029
     - 2,304 / 25,572
     - 2,304 / 25,396
   * - ``sum_out`` data
     - 132 / 1,315
     - 297 / 3,989
     - 85 / 1,445
     - 3,072 / 24,804
     - 3,072 / 24,628
   * - table write data
     -
     -
     -
     - 607 / 27,269
     - 561 / 27,139
   * - test edges, each test input
     - 969
     - 969
     - 969
     - 3,712
     - 3,712

The partition cases gave frames of every mark in every mode except end while filling, among them zone and step while
filling, start while running, and marks 6 and 7. The top's runs give end while filling, as the second line is aborted
before its start. In the top's seed 1 run the host made 94, 105, 99 and 112 accesses to table SRAMs 0 to 3, of which 4,
4, 4 and 7 waited behind a coefficient load.

Bad case
--------

The runner copies ``rtl/`` to ``build/gating_bench/bad/`` and replaces the slope gate's enable ``(load)`` by ``(1'b1)``
(one line of ``rxbf_delay_accum.v``). The partition testbench built on the copy fails the ``codes`` run in every cycle
in which the slopes should have stayed shut:

.. code-block:: text

   GATING FAIL codes, 68288 mismatches
   MISMATCH partition delay_accum.channel[0].slope_gate at cycle 0 (12.965 ns): opened in a cycle that the specification does not name; no frame within 22 cycles
   MISMATCH partition delay_accum.channel[1].slope_gate at cycle 0 (12.965 ns): opened in a cycle that the specification does not name; no frame within 22 cycles

.. list-table::
   :header-rows: 1

   * - RTL
     - ``codes`` run
     - Slope gates, open / shut / mismatches
   * - as in the working tree
     - ``GATING PASS codes``
     - 288 / 68,288 / 0
   * - slope enable held at 1
     - ``GATING FAIL codes``, and the slope gates reported as never seen shut
     - 288 / 0 / 68,288

Six more one-line changes were tried by hand on scratch copies, outside the runner, and each failed all the runs that
judge its gate: the accumulator enable without its advance term, the read copy one stage late, every weight gate on
any slot's load, the write word only on an SRAM write, ``sum_in`` also on the frame's finish, ``sum_out`` at P16, and
the table write data gate on the raw request without the in-flight term.

Coefficient load timing
-----------------------

Mutant 107 of the top's sign-off run inverts bit 3 of ``SWITCH_WAIT`` where the sequencer starts its wait after a code
(line 213 of ``rtl/rxbf_sequencer.v``), so it waits 28 cycles instead of 20 before reading the next coefficients. The
loads still end well inside the shortest step, the beam and every gate stay right, and no run failed. The top-level
testbench now checks the first table SRAM read of each load against *Proustite-RXBF specification*, section *Line
sequencing*. It also arms a third line about 12 cycles after the end frame of the aborted second one, with the stream
held while ABORT lands, so that an armed load waits on the last code.

The specification gives the 20-cycle wait but not the cycles from the end of a wait to the read at the SRAM pins. The
testbench measures that latency on the first line's load, which waits only for FIFO_READY, and requires it of every
later load. It is 2 cycles in both seeds, so each load after a code is read 22 cycles after the launch.

.. list-table::
   :header-rows: 1

   * - RTL
     - Top run, seed 1
     - Coded frames
     - Loads checked: after a code, armed after a code, armed on FIFO_READY, armed on ARM
   * - as in the working tree
     - ``GATING PASS top``
     - 38 (fill 3, start 1, zone 7, step 24, end 3)
     - 34: 31, 1, 1, 1
   * - switch wait of 28 cycles
     - ``GATING FAIL top, 33 mismatches``
     - 38
     - 2: 0, 0, 1, 1

Seed 2 gives the same counts on the working tree. The copy fails with these lines:

.. code-block:: text

   GATING FAIL top, 33 mismatches
   MISMATCH load timing: step 1 load after the start frame launched in cycle 2076 read first in cycle 2106, 30 cycles after the launch; expected in cycle 2098, 22 after
   MISMATCH load timing: zone 1 and step 4 load after the step frame launched in cycle 2556 read first in cycle 2586, 30 cycles after the launch; expected in cycle 2578, 22 after
   MISMATCH load timing: armed load read first in cycle 6694; armed in cycle 6673, last code (end) launched in cycle 6664, so expected in cycle 6686

The 33 mismatches are the 31 loads after a code, the third line's armed load and the final count. The testbench prints
only the first 30, so the armed line was taken from a scratch build of the same copy with a larger print limit.

The runner builds the copy as a second bad case. ``make gating-bench`` from an empty ``build/gating_bench`` then gives
``gating bench: 7 passed, 0 failed`` (five runs and the two bad cases) in 110 s. The third line raises the top's gate
counts a little above those in the table of openings, for example 49,280 accumulator openings instead of 49,216 in both
seeds.

What was not checked
--------------------

The testbenches judge whether each gate passes the edge that ends a cycle, not glitches within it, and Verilator runs
in two states, so an unknown enable goes unseen. The in-flight span of a host access (the three cycles up to
``table_done``) is the testbench's reading of the specification, which gives no count. No host access met a core
reset or a test input. The top's partition 0 never sees ``sum_in_valid``, which the partition runs drive at random.

The load timing check does not see the coefficient bus beats, whose cycle after the read the specification leaves
open, nor a load that meets a core reset. It identifies the first read of a weight load by its APOD0 address alone, so
a host read of that word in exactly the expected cycle would hide a missing load.
