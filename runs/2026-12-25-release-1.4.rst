Release 1.4, 2026-12-25
=======================

Release 1.4 carries BEAM_SAT (EVENTS and IRQ_ENABLE bit 6) in the RTL, where release 1.3 carried it as a metal-only
change on its top (run record *BEAM_SAT on the release 1.3 top*). The partition's RTL does not change. Both levels
were laid out again and signed off, the metal-only path was kept for the next change, and findings on release 1.3
were mended.

BEAM_SAT in the RTL
-------------------

Commit a32deee applies the release 1.3 patch unchanged to the RTL, specification, interface, verification plan,
model, cases and testbench. ``rtl/`` is byte for byte the ``rtl/`` of the patched copy that was signed off as
``rxbf_top-eco``, both in the copy that ``make eco-metal`` built for release 1.3 (run record *BEAM_SAT on the release
1.3 top*) and in the copy that ``make release-1.3-eco`` rebuilt from commit aff85da:

.. code-block:: text

   $ diff -r rtl build/release-1.3/build/eco/beam_sat/rtl && echo "rtl diff empty"
   rtl diff empty

``make equiv-release-1.3-eco`` proves the final netlist of the release 1.3 top with the metal-only change, written
from its final database, equal to this RTL with ``scan_en`` held at 0 and ``scan_out`` taken off both sides:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0; ... cells ignored: sg13g2_antennanp,
   sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8; boxes, compared at their pins alone: 8
   equiv top: PASS, rxbf_top equal to its RTL, proof 8 s, whole run 15 s

The same proof on release 1.3's base top, without the change, fails (``Verdict: NOT-EQUIVALENT (exit 1)``, 7 s), so
the proof tells the two apart. The changed copy's final DEF rebuilt from the release commit is the one signed off
(sha256 d2c520fd), and release 1.3's base top rebuilt from its commit has the partition's final DEF 457937fb.

Testbench
---------

The testbench only gains. Against release 1.3, the 17 removed lines of ``tb/rxbf_tb.sv`` in commit a32deee are the
move of the pass line and the watchdog into a loop over a comma-separated test list, the idle stream's stop between
tests, and the EVENTS read mask widened from 0x3F to 0x7F for the new bit. Commit ef01543 removes two lines more,
where the beam checker's end of a line is rewritten so that a new line's first pulse is told apart. No check was
removed.

Commit ef01543 adds a switch-wait check to the ``trigger`` run, from the ports: after an end frame, the load of a line
armed late must follow the specification's switch wait of exactly 20 cycles. Five hold-offs of the stream by 0 to 4
cycles give the wait to the cycle. Run on the release 1.3 release run's mutant 107, from its copy, and on copies of the
RTL with other waits:

.. code-block:: text

   top mutant 107 test=trigger: exit 1, BENCH FAIL trigger, 1 mismatches, first at cycle 50198: switch wait: the
       load after the end frame waited 28 cycles, expected 20
   top mutant 150 test=trigger: exit 0, BENCH PASS

Waits of 16 to 19 and 21 to 24 cycles fail with their own value. The main bench passes 13 of 13 runs alone, the
locked partition testbench 4 of 4 unchanged, and ``make gating-bench`` 8 of 8 with its three bad copies refused.

Partition mutant 6 (the test enable of ``lane[1].datapath.slot[2].weight_gate`` stuck at 0) has no check in the main
testbench. It differs from the design only while ``scan_en`` or ``test_mode`` is 1, when every gate is open and the
weight shadows load the coefficient bus in every cycle. The specification leaves the bus between beats open, so no
beam value can be checked there, and the sign-off does not let the testbench read inside the design. All 12 runs of the
new testbench pass on it. The gating bench now refuses a copy with the test input of every slot 2 weight gate tied low
(136 mismatches, first at ``lane[1].datapath.slot[2].weight_gate``), which covers the mutant but does not count at a
release. Mutants 17 and 99 keep their written argument (*Proustite-RXBF verification*, section *Surviving mutants*);
all 12 runs pass on each.

Layouts
-------

The flow changed in two places. The ECO stage's second hold repair round was taken out (commit 3cc3526), because no
layout ever needed it. The log lines of every recorded run that had it show the fast corner's hold after the first
round at or above the margin:

.. code-block:: text

   release-1.3/.../rxbf_partition/eco.log: eco: hold 0.101 ns on the fast corner's extraction, margin 0.100 ns
   release-1.3/.../rxbf_top/eco.log:       eco: hold 0.101 ns on the fast corner's extraction, margin 0.100 ns
   spares run F, rxbf_partition/eco.log:   eco: hold -0.021 ns under the margin on the fast corner's extraction

The partition's final DEF after the change is byte for byte release 1.3's (sha256 457937fb2a857014), since its RTL,
flow and settings did not change and the round never ran.

The top's clock tree stage failed on the first build with the new netlist:

.. code-block:: text

   FAIL  u_sequencer.u_apod1.memory clock lead at slow        0.562 ns, window 0.20 to 0.55 ns

The table SRAMs were hung on the first trial route, and the second trial route's subtree delays (0.108 ns on the first
level buffer ``clkbuf_1_0_0_clk``) then moved the top's register mean later. Commit 4413a36 hangs them on the second
trial route instead. The first try of that change broke out of the loop on round 2, before the hang, and all four
leads came out ``not measured``; the loop now ends no earlier than round 3 and runs up to 8 rounds. The third build
passed every window:

.. list-table:: Clock windows of the top's clock tree stage, slow / fast (ns)
   :header-rows: 1

   * - Item
     - First build
     - Final
     - Window
   * - u_apod0 lead
     - 0.415 / 0.186
     - 0.453 / 0.208
     - 0.20 to 0.55 / 0.10 to 0.55
   * - u_apod1 lead
     - 0.562 / 0.276
     - 0.516 / 0.254
     - same
   * - u_delay0 lead
     - 0.393 / 0.162
     - 0.480 / 0.209
     - same
   * - u_delay1 lead
     - 0.482 / 0.227
     - 0.427 / 0.194
     - same
   * - Top register skew
     - 0.248 / 0.171
     - 0.180 / 0.117
     - at most 0.50

The top's final report gives setup +0.721 ns at slow, hold +0.118 ns at fast, 7 gcells over at global routing (the
partition 11), no router violation and no antenna fault. The floorplan check finds 34 complete spare clusters in the
partition and 37 at the top, and every placed cell within 200 um of one (farthest 162.2 um and 161.1 um). The top's
own placed utilization is 34.7% (``top_utilization`` pending).

A ``make frozen`` given ``THREADS=4`` by mistake laid both levels out again at 4 threads. Both final DEFs and the
partition's GDS, LEF and views came out byte for byte those of the 8-thread build (top final DEF 5cd54797).

Sign-off
--------

Both levels were signed off twice on the same layouts. The first runs, without the record, passed every check
except the top's ``record``, which the new logic moved (``synth_cells`` 4,960 against 4,828 recorded,
``excepted_endpoints`` 4,628 against 4,616). The testbench of commit ef01543 then went in, and both levels were signed
off again with ``--record``, the partition first:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
     - Drop at the workload
     - Time
   * - 2026-12-25-partition-signoff-1.4 (``--record``)
     - SIGNOFF PASS, 29 checks
     - +0.486 / +0.100
     - 32.39
     - 0.053% (0.635 mV)
     - 14 min 23 s at 10 cores
   * - 2026-12-25-top-signoff-1.4 (``--record``)
     - SIGNOFF PASS, 30 checks
     - +0.714 / +0.117
     - 144.73 (block)
     - 0.545% (6.53 mV)
     - 15 min 56 s at 10 cores
   * - ``signoff run --release``, partition
     - SIGNOFF PASS, 30 checks; survivors 6, 17 (all) and 99 (control)
     - +0.486 / +0.100
     - 32.39
     - 0.053%
     - 14 min 42 s at 5 cores
   * - ``signoff run --release``, top
     - SIGNOFF PASS, 31 checks; no survivor
     - +0.714 / +0.117
     - 144.73
     - 0.545%
     - 10 min 39 s at 5 cores

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's figures equal release 1.3's, so its record did not change. The top's mutant check now has no survivor
(mutant 107 is caught by ``trigger``), and the partition's main testbench leaves mutant 6 alive (93.3% of the all draw,
95% of the control draw, which is what binds at a release). Throughput is 5.0 cycles a beam sample and latency 34 cycles
at both levels.

Project checks on the same layouts, each run alone at 8 threads: flat timing setup +0.383 ns and hold +0.105 ns, skew
across the hierarchy 0.294 ns at slow and 0.115 ns at fast over 19,697 registers, drop across the hierarchy 0.746%
(``VDD``) at 1.25 times, timer correlation worst 0.103 ns (partition setup at slow), the floorplan check with 34 and 37
complete spare clusters, the scan shift through every chain, the four-state check, the power scripts, the read-back of
the hand-off views, the chip route trial, the frozen check (top 4 of 4 against release 1.3, partition DEF equal), and
the clock trial (insertion 2.696 ns at slow, 0.036 ns above its floor; on the trial view +0.016 ns beyond the
view's own change, 7 and 10 gcells over), the clock windows gate, the pin entry stop, the tap currents, the gating
bench (8 of 8), and releases 1.0 to 1.3 rebuilt from their commits (release 1.3's metal-only change too, final DEF
d2c520fd as signed off). Each bad-input case failed as it must.

Shift run 2026-12-25-shift-1.4 took copies of both final databases (53ffd83f, defa6f44) and ran 3 threads from 02:40
UTC. The partition's worst window is 17.70 mW (0.547 of the workload), the top's 74.04 mW (0.512 of 144.73 mW), so the
workload is the peak at both levels. The script found its 13 sources unchanged at the end.

The drop maps after the fixes were drawn again with the power tables of the first sign-off runs, whose power equals
the record runs'. The maps at 1.25 times give 0.794 / 0.785 mV for the partition and 8.17 / 6.53 mV for the top, which
are the sign-off drops times 1.25 to within 0.1%. The top's ``VDD`` drop rose from release 1.3 at one row of the west
column (y = 948.78 um) whose rail also feeds ``clkbuf_7_0_0_clk``.

Spare clock gate tied low
-------------------------

Finding G6 of *Proustite-RXBF design review* says that with the spare clusters' gate tied low the timer took the
gate's output for a constant in shift as well. The sign-off report of run F had been overwritten, so the
``constrained`` check was run again alone on run F's partition layout (``signoff run --only constrained``, in a copy
of this checkout with run F's final files):

.. code-block:: text

   endpoints/func   fail  49 endpoints are unconstrained: cascade.slot_sum[2]$_DFFE_PP_/SCD,
                          chan_stage.chan_out_beat[1]$_DFF_P_/SCD, ... and 44 more
   endpoints/shift  fail  49 endpoints are unconstrained: cascade.slot_sum[2]$_DFFE_PP_/SCD, ...
   note: 49 register inputs are timed in no mode, by exceptions or case analysis

A session of the placer's timing engine with run F's database and the shift constraints (``scan_en`` and
``test_mode`` at 1 by case analysis) gives these logic values:

.. code-block:: text

   spare_0_slgcp_1_0/GATE logic value: 0
   spare_0_slgcp_1_0/SCE logic value: 1
   spare_0_slgcp_1_0/GCLK logic value: 0
   spare_0_sdfrbpq_1_0/CLK logic value: 0
   clocks at spare_0_sdfrbpq_1_0/CLK:

So the finding stands: with ``SCE`` at 1 the timer still sets the gated clock to a constant 0, and the spare flip-flops
launch nothing in shift either. The review table now quotes these lines.

Metal-only path
---------------

``eco/`` holds no change. ``make eco-metal`` stops on it:

.. code-block:: text

   eco-metal: no change in eco/ (NAME.patch with its mapping script NAME.tcl), nothing to map
   make: *** [Makefile:434: eco-metal] Error 1

``make eco-metal-signoff`` stops likewise. The procedures of the mapping moved to ``flow/common/eco_metal.tcl``.
``make release-1.3 release-1.3-eco`` rebuilds release 1.3 and its change from commit aff85da with that commit's own
targets. ``make check-eco-metal`` runs the release's mapping, moved onto the procedures of this checkout
(``tests/cases/eco_metal/beam_sat_1.3.tcl``), on the same base layout and compares the final DEFs: equal. With the
repeater spacing changed from 450 to 400 um in a copy of the script it fails (``check-eco-metal: FAIL, the final DEF
differs from release 1.3's change``).

Shift power inputs
------------------

``tools/shift_power.sh`` now copies the layout files it reads, with a manifest of checksums, runs every step on the
copies and refuses when a source changed during its run. The bad-input case in ``make check-power`` changes the top's
database during a run:

.. code-block:: text

   inputs: rxbf_top/final.odb changed during the run, .../layout/rxbf_top/final.odb is now 60679064, the copy 1e699b53
   shift_power: REFUSED at the end of the run, because 1 of 13 source files no longer match the copies that the
   results were computed from

Clean checkout
--------------

Two fresh clones of the repository were checked out at the release commit 9aee8bd, each with an empty build folder,
and run side by side from 03:46:48 UTC with an empty environment but ``PATH``:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``.ci/run`` (``HOME`` empty)
     - ``ci: 18 passed, 0 failed``, exit 0
     - 1,033 s (17 min 13 s)
   * - ``make THREADS=8 signoff``
     - exit 0
     - 3,305 s (55 min 5 s), the first 17 min beside ``.ci/run``

In the ``make THREADS=8 signoff`` run, both levels gave SIGNOFF PASS (29 and 30 checks, ``lock`` not applicable since
a clean checkout has no locked list beside it, ``record`` passing against the figures committed here), and every
project check passed, each bad input failing as it must:

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   equiv top: PASS, rxbf_top equal to its RTL, proof 6 s, whole run 10 s
   check-eco-metal: PASS, release 1.3's change made again on these procedures, final DEF equal
   frozen: rxbf_partition final DEF equals release 1.3's, sha256 457937fb2a857014
   PASS  frozen       4 of 4 items passed, 16 s
   gating bench: 8 passed, 0 failed

The run built the same final DEFs (partition 457937fb, top 5cd54797), and its figures equal the README's:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean run
   * - Setup, partition / top (ns)
     - +0.486 / +0.714
     - +0.48623 / +0.7139
   * - Hold, partition / top (ns)
     - +0.100 / +0.117
     - +0.10039 / +0.11691
   * - Workload power, partition / block (mW)
     - 32.39 / 144.73
     - 32.388 / 144.73
   * - Flat setup / hold (ns)
     - +0.383 / +0.105
     - +0.383 / +0.105
   * - Register skew across the hierarchy, slow / fast (ns)
     - 0.294 / 0.115
     - 0.294 / 0.115
   * - Drop across the hierarchy at 1.25 times
     - 0.746% (``VDD``)
     - 0.746% (``VDD``)
   * - Clock trial: insertion beyond the view, gcells shipped / trial
     - +0.016 ns, 7 / 10
     - +0.016 ns, 7 / 10

The test guide's chain table was brought to the release 1.4 layouts in a commit after the release, with no change to
anything that the runs read.

Not done
--------

- Partition mutants 6, 17 and 99 survive the release's bench. No check of mutant 6 from the ports exists within the
  specification, and 17 and 99 keep their written argument. The gating bench's copy covers mutant 6 but does not count.
- ``top_utilization`` stays pending: the top's own area is used at 31.0% at the floorplan and 34.7% placed.
- The top's ``VDD`` drop rose from 0.500% to 0.545% at the workload at one west-column row. It was not worked on.
- The clock tree, oversized cells and repair buffers were not worked on for power, and the spare flip-flops stay clocked.
- The timing guide's clock windows and tree figures, outside its *Latest results*, remain those of release 1.1.
- The gating benches do not check the register file's two clock gates, so the gate ahead of IRQ_ENABLE bit 6 is
  covered only by register reads (*Proustite-RXBF verification*, section *What is not verified*).
