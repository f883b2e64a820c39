Partition testbench and the surviving mutants, 2026-12-24
=========================================================

The partition was tested only as the four instances in the top, and three of its mutants survived the sign-off
command's mutant check. A testbench of the partition on its own now drives what the top's sequencer never sends and
checks the SRAM accesses of the echo FIFOs. Two of the three mutants are caught by it, and the third stays a survivor
for the reason given in *Proustite-RXBF verification*, section *Surviving mutants*. The RTL and the mutant draw are
unchanged. All runs are on commit df70b89 with the files below in the working tree.

What was added
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/rxbf_partition_tb.sv``, ``tb/rxbf_partition_tb.f``
     - The partition testbench and its file list. It checks ``sum_out``, the flags and ``chan_out`` every cycle, the
       SRAM accesses against the slots of the pipeline table, and asserts that frames start at least 5 cycles apart.
   * - ``tb/models/sram_256x64_monitor.sv``
     - Simulation model of the FIFO SRAM: the kit's behavioural core behind a wrapper that counts enables, writes, and
       reads by the cycles since the last write, which the testbench reads.
   * - ``model/gen_partition_cases.py``, ``tests/cases/partition_*/``
     - Generator of the three cases and the cases it writes, from the reference model at 16 channels.
   * - ``model/rxbf_model.py``
     - The datapath takes a channel count and gives each partition's sum. ``model/gen_cases.py`` writes the top's
       cases byte for byte as before.
   * - ``tests/run_partition_bench.sh``, ``make partition-bench``
     - Builds the testbench, runs the three cases and the bad input ``close``. ``make bench`` runs it too.
   * - ``signoff/rxbf_partition.toml``
     - The testbench as an extra bench, and the counting model for the 256 x 64 SRAM.

Runs
----

Each sign-off run had its own folder under ``build/``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Command (``signoff run`` with ``-j 4``)
     - Result
   * - ``so_mut_before``
     - partition, ``--only lock,design,bench,mutants``, before the change
     - PARTIAL, 3 passed, lock not applicable
   * - ``so_mut_after``
     - partition, ``--only lock,design,bench,coverage,mutants``
     - PARTIAL, 4 passed, lock not applicable
   * - ``so_gatesim_after``
     - partition, ``--only gatesim,macros``
     - PARTIAL, 2 passed
   * - ``so_rtl_power``
     - partition, ``--only rtl,power``
     - PARTIAL, 2 passed
   * - ``so_mut_top``
     - top, ``--only lock,design,bench,mutants``
     - PARTIAL, 3 passed, lock not applicable

.. list-table:: Partition, before and after
   :header-rows: 1

   * - Check
     - Before
     - After
   * - design, bench
     - 14 of 14, 15 of 15
     - 14 of 14, 15 of 15
   * - coverage, lines and branches
     - not run (100% in the release run)
     - 189 of 189, 87 of 87
   * - mutants, all draw
     - 28 of 30 (1 proved equal), 93.3%
     - 29 of 30 (1 proved equal), 96.7%
   * - mutants, control draw
     - 19 of 20 (1 proved equal), 95%
     - 20 of 20 (1 proved equal), 100%
   * - survivors
     - 15, 28, 101
     - 28
   * - mutant check time
     - 147 s
     - 174 s

The sign-off run notes that at a release only the design's own bench binds, which still gives 93.3% and 95.0%, above
the bars of 85% and 70%. The release figures therefore keep the three survivors.

The counting model serves every run of the partition's configuration, the twelve through the top included, so the
checks that simulate or compare the macro were run again with it. Gatesim passed 24 of 24 (the twelve runs on the
synthesized and the final netlist, each from three random starts and from all ones) in 356 s, and the macro check 7 of
7, with no difference between the model's pins and the LEF. The rtl check passed 7 of 7 (0 differences in 64 random
runs of 20,000 cycles), and the power check gave 38.86 mW on the workload, as in the release run. The top's
configuration keeps the kit's model, and its bench and mutant checks are unchanged: 17 of 17 items, 30 of 30 and 20 of
20 mutants.

``tests/run_partition_bench.sh`` gave 4 passed, 0 failed:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Frames
     - Partition sums
     - Flag cycles
     - SRAM writes, reads
   * - ``restart``
     - 1,393
     - 247
     - 132
     - 1
     - 988, 2,320
   * - ``codes``
     - 4,232
     - 687
     - 297
     - 21
     - 2,748, 5,616
   * - ``gaps``
     - 1,476
     - 173
     - 84 (4 more dropped by the core reset)
     - 0
     - 688, 1,514

Each run takes under 0.1 s.

Checks seen to fail
-------------------

The mutant check ran the new assertions on the mutants, and each of the two failed at once:

- Mutant 15 (``fifo[3].echo_fifo.sram_enable`` stuck at 1) failed the SRAM check in the first cycle judged after the
  reset: "1 SRAM reads in cycle 10, 7 cycles after a write, the window slots take 0".
- Mutant 101 (``!code_start`` stuck at 1 in the advance term) failed on the first partition sum after a start code
  while running: "sum_out_data is 515551, expected 2804145" in the ``restart`` run.

The mutant check names one catching run for each, ``restart`` in ``so_mut_after``. The same two changes were also made
in scratch copies of the RTL outside the repository, the second with the enable of every FIFO held high, and each
failed all three runs.

The frame check failed on the bad input ``close``, as the script requires: "own beats 4 cycles apart, less than a
frame of 5". It was the only mismatch of that run, so frames 4 cycles apart in the idle state break nothing else that
the testbench sees.

The first build of the ``gaps`` run failed on the frame check while the inputs were still random before the core
reset. The check now starts with the other checks, after the reset.

Left open
---------

- Mutant 28 (``delay_accum.channel[4].shift`` inverted) survives. It shows only with frames one cycle apart.
- The runs through the top use the counting model but do not judge its counts.
- The extra bench does not count at a release, so the release's mutant figures stay at 28 of 30 and 19 of 20.
