A core reset during an aborted line, 2026-12-26
===============================================

The sequencer's ``aborting`` flag marks a line whose ABORT has asked for an end frame, so that the end frame gives no
LINE_DONE and no count. The core reset clears it. A copy of the RTL without that reset (``aborting <= 1'b0;`` in the
sequencer's reset branch deleted) passed every test of CI at commit 268ecce. No run reset the core while an aborted line
waited for its end frame, and the flag starts at 0 in a simulation without that reset. In silicon such a reset would
leave the flag set, and the first line that ends after it would give no LINE_DONE, no ``irq`` and no count
(*Proustite-RXBF specification*, section *Resets*: every event, flag and count is cleared, and no line is left).

Commit cea437e adds the top-level run ``abort_reset``, written by ``model/gen_cases.py``. No RTL changed. The run stops the
ADC stream, writes ABORT, waits 8 cycles and resets the core, so that the end frame is still pending when ``rst_n``
falls. It then waits for FIFO_READY again, runs a whole line at STEP_LEN 24 and reads LINE_COUNT and EVENTS, and then
enables LINE_DONE onto ``irq``. It does this once after an ABORT in the running state and once in the filling state.
The generator checks at every latency corner of the model that each ABORT met that state, that each reset found the end
frame pending with no frame launched since the ABORT, and that both reads give 1 and 0x10:

.. code-block:: text

   abort_reset  fast     ABORT while running at 2056, rst_n at 2067; ABORT while filling at 8231, rst_n at 8242
   abort_reset  slow     ABORT while running at 2110, rst_n at 2150; ABORT while filling at 8285, rst_n at 8325

The sign-off allows twelve bench runs, so the top's configuration runs it with ``trigger`` (``+test=trigger,abort_reset``).
``tests/run_bench.sh`` runs all fourteen cases alone. The partition's configuration keeps its twelve runs without it,
since the fault is in the top's sequencer. The locked cases regenerate byte for byte, and ``signoff lock`` passes.

Results
-------

``make bench-abort-reset-fault`` (a CI step and part of ``make signoff``, about 25 s) runs the case on a copy of
``rtl/`` with that one line deleted:

.. code-block:: text

   abort_reset  FAIL    1.52 s  BENCH FAIL abort_reset, 200 mismatches, first at cycle 30825: read of 0x0018: got 0x00000000, expected 0x00000001 (mask 0xffffffff)
       MISMATCH cycle 30825 (205479583): read of 0x0018: got 0x00000000, expected 0x00000001 (mask 0xffffffff)
       MISMATCH cycle 30835 (205546243): read of 0x0010: got 0x00000000, expected 0x00000010 (mask 0xffffffff)
       MISMATCH cycle 30859 (205708560): irq is 0, expected 1

The bench stops at 200 mismatches, within the first part, so on the copy the filling-state part does not run. A scratch
case of that part alone also failed on both reads on the copy and passed on the unchanged RTL.

On the unchanged RTL ``tests/run_bench.sh`` passed 14 of 14 at 6.666 ns and at 6.060 ns. The twelve runs together took
about 32 s at 4 threads, as before within the run-to-run spread, and ``trigger,abort_reset`` about 3 to 4 s, so the
sign-off's 40 s budget for all runs is kept with a few seconds to spare. The sign-off's ``rtl_simulation_s`` figure was
24.9 s in CI and 29.2 s in the run below.

Sign-off
--------

No layout changed. ``make THREADS=8 signoff`` ran on commit cea437e in this machine's empty build folder and exited 0 in
1 h 57 min 27 s (7,047 s), the first 24 minutes beside a ``.ci/run`` of the same commit. It wrote the final DEFs of
commit a14f0ba (partition 02e0b9f25cfd56c0, top 073278e58e971382), and its four sign-off runs, 2026-12-26-signoff-cea437e,
gave SIGNOFF PASS with the record check against ``runs/signoff.csv``:

.. code-block:: text

   rxbf_partition      SIGNOFF PASS 30   setup +0.739  hold +0.129  32.90 mW  drop 0.055%
   rxbf_partition-165  SIGNOFF PASS 30   setup +0.394  hold +0.129  36.18 mW  drop 0.061%
   rxbf_top            SIGNOFF PASS 31   setup +0.826  hold +0.125  146.51 mW drop 0.454%
   rxbf_top-165        SIGNOFF PASS 31   setup +0.220  hold +0.125  161.12 mW drop 0.499%
   rxbf_top  PASS  bench        17 of 17 items passed, 98 s
   rxbf_top  PASS  mutants      2 of 2 items passed, 662 s      (100% and 100%, mutant 107 caught by trigger,abort_reset)
   rxbf_top  coverage 100% of lines, 99.74% of branches; rtl_simulation_s 29.2

The top's mutant draw does not contain the lost reset of ``aborting``, so its figures did not move. Every project check
of ``make signoff`` passed with the figures of the record *Results against a core reset*: flat setup +0.799 / +0.193 ns,
flat hold +0.094 ns, skew 0.260 / 0.163 ns, drop across the hierarchy 0.623% / 0.685% (VSS). Each bad input failed as it
must, the new fault target included, and the rebuilds of releases 1.0 to 1.4 passed.

``.ci/run`` on clean checkouts passed 21 of 21 steps on cea437e in 23 min 40 s, and on 328bbe1, which shares the bad
copies' edit check between the TAP reset bench and the new fault target, in 19 min 10 s.

``signoff run --release`` of the top on the same layouts gave SIGNOFF PASS at both grades, 31 checks, mutants 100% and
100% with no survivor. The partition's configuration did not change, so its release run was not repeated (30 checks,
survivors 6, 17 and 99 on the same layout in the record *Results against a core reset*).

What was not done
-----------------

Only this one lost reset was run. Whether other resets of the top's units can be lost without a failing run was not
probed. The case checks the line after each reset through LINE_COUNT, EVENTS and ``irq``. The partition's sign-off does
not run it.
