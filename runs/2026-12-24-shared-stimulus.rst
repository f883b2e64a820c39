Shared testbench stimulus, 2026-12-24
=====================================

The partition testbench carried its own copies of the error task and the stimulus functions of the top-level
testbench: ``fail``, ``mix32``, ``sample_value``, ``beat_data`` and ``noise_data``. They are now written once in
``tb/rxbf_stimulus.svh``, which each testbench includes inside its module. The RTL, the cases and every expectation are
unchanged. All runs are on commit 21c7ec6 with the files below in the working tree.

The two copies differed only in the width of the data mode, 4 bits in the top's stream operations and 2 bits in the
partition's cycle records. Both decode it the same way, as the reference model's data kinds: 0 random, 1 alternating,
2 overshoot and 3 extreme. The shared functions take the 4-bit mode, and the partition testbench passes its mode
zero-extended (``{2'b00, mode}``), so modes 0 to 3 give the same samples as before. Modes above 3, which only the top's
field can hold, still give random data.

What was changed
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``tb/rxbf_stimulus.svh``
     - New. The five shared routines, taken unchanged from the top-level testbench. They use the including module's
       ``cyc``, ``errors``, ``first_error``, ``test_name`` and ``data_seed``.
   * - ``tb/rxbf_tb.sv``, ``tb/rxbf_partition_tb.sv``
     - The local copies are replaced by the include, at the same place in the module.
   * - ``tb/rxbf_tb.f``, ``tb/rxbf_partition_tb.f``
     - ``+incdir+tb``, for ``tests/run_bench.sh``, ``tests/run_partition_bench.sh`` and ``make partition-bench``.
   * - ``designs/rxbf_top.json``, ``designs/rxbf_partition.json``, ``signoff/rxbf_partition.toml``
     - ``tb`` as the include folder of the bench and of the partition's extra bench.
   * - ``tools/shift_power.sh``
     - ``+incdir+tb`` in the file list of the workload run.

Runs
----

The two sign-off runs of each pair ran side by side. The folders are under ``build/signoff/``.

.. list-table::
   :header-rows: 1

   * - Folder or command
     - Checks
     - Result
     - Time
   * - ``top_bench_before``, ``top_bench_after``
     - top, ``--only lock,design,bench,coverage,mutants -j 4``
     - PARTIAL, 4 passed, lock not applicable (both)
     - 3 min 31 s, 3 min 45 s
   * - ``partition_bench_before``, ``partition_bench_after``
     - partition, as above
     - PARTIAL, 4 passed, lock not applicable (both)
     - 2 min 26 s, 2 min 44 s
   * - ``THREADS=4 tests/run_partition_bench.sh``
     - three cases and the bad input ``close``
     - 4 passed, 0 failed (both)
     - 7 s, 8 s
   * - ``THREADS=4 tests/run_bench.sh``
     - the twelve top-level runs
     - 12 passed, 0 failed (both)
     - 32 s, 31 s

``make partition-bench THREADS=4`` only calls the script, and gave the same 4 passed, 0 failed after the change.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Top, before
     - Top, after
     - Partition, before
     - Partition, after
   * - design
     - 14 of 14
     - 14 of 14
     - 14 of 14
     - 14 of 14
   * - bench items (12 runs each)
     - 17 of 17
     - 17 of 17
     - 15 of 15
     - 15 of 15
   * - lines
     - 684 of 684
     - 684 of 684
     - 189 of 189
     - 189 of 189
   * - branches
     - 397 of 398
     - 397 of 398
     - 87 of 87
     - 87 of 87
   * - mutants, all draw
     - 30 of 30
     - 30 of 30
     - 29 of 30 (1 proved equal)
     - 29 of 30 (1 proved equal)
   * - mutants, control draw
     - 20 of 20
     - 20 of 20
     - 20 of 20 (1 proved equal)
     - 20 of 20 (1 proved equal)
   * - survivors
     - none
     - none
     - 28
     - 28
   * - release figures (own bench alone)
     -
     -
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - ``bench_sample_cycles``, ``bench_latency_cycles``
     - 5, 34
     - 5, 34
     - 5, 34
     - 5, 34

The one uncovered branch of the top is ``rtl/rxbf_jtag_tap.v:57`` in both runs, and the partition's survivor is
mutant 28, ``delay_accum.channel[4].shift`` inverted, in both. The partition script reported the same counts before and
after, for example "restart: 247 frames, 132 partition sums and 1 flag pulses checked, 988 SRAM writes and 2320 reads".

Comparison of the outputs
-------------------------

Every item, figure and note of ``report.json`` is equal, except ``rtl_simulation_s``, which is a wall time
(7.73 s and 8.29 s at the top). ``coverage/uncovered.txt`` is equal at both levels. The 113 run logs in the sign-off
folders are equal once the source line of the testbench's ``$error`` is masked, because that line now lies in the
include file. Only the Verilator build logs differ otherwise, in the size of the sources.

``mutants.csv`` gives the same verdict for every mutant, but names another catching run for mutant 101 of the top
(``resets`` before, ``tap`` after) and for mutants 13, 21, 29, 90, 99, 102, 107 and 110 of the partition
(``framing`` before, ``arm_first`` after). Each of these mutants was run again from the saved benches of both folders,
on both runs. Both runs fail it, with the same log before and after (for example "BENCH FAIL tap, 2 mismatches, first at
cycle 23369: DR scan of 32 bits: got 0x0, expected 0x10000001"). The check runs a mutant's runs four at a time and
names the first that fails, so the name follows the order in which they end.

The logs of ``tests/run_bench.sh`` and ``tests/run_partition_bench.sh`` are equal to those from an export of commit
21c7ec6, apart from wall times. The simulator also ran the top's ``workload`` run and the partition's three runs on the
RTL from both trees, with the same counts and BENCH PASS, which shows that it finds the include through ``+incdir+tb``.

Not run
-------

- The gate-level check and ``tools/shift_power.sh`` were not run. Both need netlists or layouts that this build folder
  does not hold. They compile the same testbench with the include folder set, as the RTL runs above do.
