Proustite-RXBF
==============

Proustite-RXBF is the 64-channel receive beamformer of a handheld ultrasound chip, in IHP SG13G2 with a 150 MHz core clock.
Every 5 cycles it takes one 14-bit sample of all 64 channels from the ADC deserializer, delays each channel by a
programmed, depth-dependent amount with 1/8-sample resolution, interpolates and weights it, and sums the channels into one
24-bit beam sample. It is built as a top level ``rxbf_top`` holding an input aligner, a depth-zone sequencer with four table
SRAMs, an AXI4-Lite slave, a JTAG TAP and the output stage, and four copies of one hardened partition ``rxbf_partition``
(16 channels, four echo FIFO SRAMs, four systolic lanes).

.. image:: doc/images/rxbf_top.png
   :width: 480
   :alt: The routed top level: four partitions in a row under the north strip of table SRAMs and top logic

Targets and results
-------------------

Release 1.3 cuts the block's workload power with clock gates and lays the spare cells out again (see *Release 1.3*
below). The figures below come from its layouts, built by the flow of commit 8b53bc7 at 8 threads and signed off by
the runs 2026-12-24-partition-signoff-df30a15 and 2026-12-24-top-signoff-8b53bc7, and from the project's checks on the
same layouts (``runs/2026-12-24-release-1.3.rst``). The metal-only change made on them has a section of its own.
Layout runs are recorded in ``runs/``, the sign-off command's runs in ``build/signoff/`` (not committed, excerpts in
``runs/``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Core clock, slow corner with OCV and uncertainty
     - 150 MHz; partition setup at least +0.30 ns and top +0.50 ns held at release 1.3
     - met: setup slack +0.486 ns partition, +0.676 ns top (sign-off); +0.383 ns flat across the hierarchy
     - 2026-12-24-partition-signoff-df30a15, 2026-12-24-top-signoff-8b53bc7, flat timing on the same layouts
   * - Hold at the fast corner
     - no negative slack; +0.09 ns held at release 1.3
     - +0.100 ns partition, +0.102 ns top (sign-off); +0.105 ns flat
     - same
   * - AXI4-Lite 75 MHz synchronous, TCK 20 MHz asynchronous, scan shift 25 MHz
     - met in both modes
     - met at each level (sign-off ``slack`` in ``func`` and ``shift``)
     - same
   * - Throughput
     - 5 cycles a beam sample
     - 5.0
     - bench ``workload``, ``bench_sample_cycles``, same sign-off runs
   * - Latency beyond the programmed delay, equal for all channels
     - at most 36 cycles
     - 34
     - bench ``workload``, ``bench_latency_cycles``, same sign-off runs
   * - Workload power (the power virus)
     - at most 160.0 mW for the block at release 1.3
     - 145.01 mW: 32.39 mW a partition and 15.46 mW for the top's own logic and table SRAMs (release 1.2: 177.83,
       40.44 and 16.08 mW); estimates at the typical corner without glitches
     - same sign-off runs, *Proustite-RXBF power*, section *Power recovery of release 1.3*
   * - Cells
     - about 132,000, 20 SRAMs
     - 103,552 synthesized (4 x 24,681 + 4,828), 20 SRAMs; 114,203 before the clock gates of release 1.3
     - synthesis of commit 3e2ccb3 (RTL unchanged since)
   * - Outline (goals fixed at RTL freeze)
     - partition at most 1,415,000 um2; top at most 7,000,000 um2, aspect 2.97 to 3.03
     - partition 1095.84 x 1288.98 um, 1,412,516 um2; top 4581.6 x 1527.12 um, 6,996,653 um2, aspect 3.0002,
       unchanged against release 1.2 (sign-off ``frozen`` on ports, pins, pin order and outline)
     - sign-off ``goals``, same runs; ``make frozen``
   * - Starting utilization
     - partition 62%, top 64%
     - partition 60.4% at the floorplan, 63.2% placed; top 31.0% of its own area (miss, see below), 34.7% placed
     - floorplan check on the release 1.3 layouts
   * - Channels between partitions
     - at most 30 um
     - 20.16 um
     - floorplan check
   * - Routing layers
     - partition Metal1 to Metal5, top to TopMetal1
     - as required, 0 router violations, 0 antenna faults (sign-off ``routing`` and ``antenna``)
     - the same sign-off runs
   * - Global routing
     - at most 20 gcells over at each level
     - 11 gcells partition, 5 top (release 1.2: 40 and 45)
     - flow reports of the release 1.3 layouts
   * - Core skew across the hierarchy
     - 0.7 ns (0.5 ns held at release 1.3)
     - 0.297 ns slow, 0.164 ns fast over 19,694 registers (release 1.2: 0.235 and 0.120 ns)
     - flat skew script on the release 1.3 layouts
   * - The top's ``clk`` tree
     - insertion within 0.3 ns of its floor, skew at most 0.5 ns, global route at most 20 gcells over, and at most
       0.1 ns of movement on a trial view
     - insertion 2.710 ns at slow, 0.037 ns above its floor of 2.673 ns; top's own skew 0.151 ns; 10 gcells over; on
       the trial view the insertion moved 0.026 ns beyond the view's own 0.1 ns, the skew +0.033 ns, and 5 gcells over
     - ``make clock-report``, ``make clock-trial`` on the release 1.3 layouts
   * - Static IR drop, 2% a rail at 1.25 x peak (0.48% partition, 1.12% top at the workload)
     - see left
     - at the workload: partition 0.053%, top 0.500%; 0.690% together at 1.25 x (the worse rail, ``VSS``); the workload is the peak at both
       levels (shift run 2026-12-24-shift-1.3)
     - sign-off ``ir`` of both runs, ``make hierarchy-drop``
   * - Virus and shift power
     - ranked by the weighted transition metric
     - workload 32.39 mW a partition and 145.01 mW for the block; worst shift window 17.70 and 74.10 mW (0.547 and
       0.511 of the workload), so the workload is the peak at both levels; estimates
     - shift run 2026-12-24-shift-1.3, *Proustite-RXBF power*, section *Shift power*
   * - Hand-off views
     - GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, never optimistic
     - built by ``make views``; read back by ``make handoff-readback`` and routed in a chip die by ``make
       chip-route-trial``
     - ``make handoff-readback``, ``make chip-route-trial`` on the release 1.3 layouts
   * - Sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS: partition (29 checks), top (30 checks), both recorded; ``signoff run --release`` at both levels in ``runs/2026-12-24-release-1.3.rst``;
       the top with the metal-only change in *The metal-only change*
     - 2026-12-24-partition-signoff-df30a15, 2026-12-24-top-signoff-8b53bc7, ``runs/2026-12-24-release-1.3.rst``

What is signed off and what is open
-----------------------------------

RTL freeze: the RTL was frozen at commit 7c987c3. Release 1.3 changes it once after the freeze, in commit 3e2ccb3, to
gate the registers that the release 1.2 power report showed clocked in every cycle while loading at most once a frame;
the function does not change, the locked testbenches pass unchanged, and a testbench in new files checks every new
gate (``make gating-bench``). The functional change of *The metal-only change* below comes as a patch in ``eco/`` and
leaves the RTL as it is.

Signed off: both levels of release 1.3 give SIGNOFF PASS with every check of the sign-off command, in both modes at
every corner, with the power virus as the workload and with the outline goals, and the frozen check holds ports,
pins, pin order and outline to release 1.2 at both levels. Every project check of ``make signoff`` passed on the same
layouts, run one by one at 8 threads after the sign-off runs: the scan shift through every chain, the four-state
reset check, flat timing and skew across the hierarchy, the drop across the hierarchy and the tap currents, the timer
correlation, the floorplan check with the spare cells (``top_utilization`` pending), the clock windows gate, the pin
entry stop, the power scripts, the read-back of the hand-off views, the chip route trial, the clock trial, the clock
gate testbenches, releases 1.0, 1.1 and 1.2 rebuilt from their commits, and the frozen check. ``make THREADS=8
signoff`` was not run as one command from a clean checkout of the release (``runs/2026-12-24-release-1.3.rst``).

Open, each listed in ``signoff/pending`` or below with its figure:

- ``top_utilization`` (``signoff/pending``): the top's own area is used at 31.0% at the floorplan (34.7% placed with
  the spares), not 64%. Its own logic is 4,828 cells against the estimate of 20,000, with its whole function present,
  and no cell is added to reach a size. The die is release 1.2's, held for the chip's floorplan, and was set by the
  four partitions in a row and by the wires of the north strip and the west column (*Proustite-RXBF floorplan*,
  section *Smallest outline*).
- The partition's starting utilization is 60.4% against the planned 62%, because the gates took 20,900 um2 of enable
  multiplexers out of the synthesized logic while the outline stays release 1.2's. The floorplan check judges the
  placed figure (63.2%), which is in its window.
- The spare flip-flops are clocked in every cycle (0.45 mW a partition). A gate tied shut in front of them saved
  about 0.57 mW a partition, but the sign-off's ``constrained`` check then found the scan inputs behind them untimed,
  so each cluster's gate is held open (run record *Spare cells at lower cost*).
- The clock tree itself (leaf buffer sizes and count, clock wire), cells sized beyond what their paths need, and the
  repair buffers were not worked on for power. Metal5 straps over the partition's bands and a spreading of clock
  buffers along the SRAM pin edges were not built (*Proustite-RXBF power*, section *Hot spots and fixes*, gives the
  counts and the release 1.1 maps).
- A partition mutant survives the sign-off's bench at a release: the scan enable of one weight gate stuck at 0
  (``test_enable`` at ``lane[1].datapath.slot[2].weight_gate``), which no functional run can see. The gating bench
  fails on a copy of the RTL with every weight gate's test enable held at 0 (544 mismatches a partition run, that gate
  among them), which is a superset of that mutant, not the mutant itself. Top mutant 107 (the switch wait of 20 cycles made 28) survives the locked bench and is caught by the gating
  bench's load timing check, which rests on a latency of 2 cycles from the end of the wait to the table read that the
  specification leaves open.
- The top's clock tree is set on trial routes of the clock tree stage, which differ from the final routes by up to
  0.05 ns. The partition's timing view folds its clock insertion into the ``scan_en`` pin's setup, so the top's layout
  holds its half of that bound in a constraint of its own, and flat timing judges the whole.
- The flat timing reads setup inside the partition worse than the sign-off. The top's Liberty comes as a late and an
  early view for each mode and corner, because the early arcs of the AXI4-Lite outputs, with the clock reconvergence
  credit taken, are longer than their late ones (*Proustite-RXBF integration*, section *Hand-off views*). The ``tck``
  to ``clk`` crossings lie wholly inside the block, so no Liberty arc carries their bounds; the SDC of each mode does.
- The router enters a block's pin on its track at the block's edge whatever the block's obstructions hold there, and
  no setting of it changes that. The top's route stage and the chip route trial therefore judge the room round each
  pin themselves.
- The rtl check of the partition's sign-off rests on random cycles for part of its points (equivalence proves the same
  netlist). The partition mutant of channel 4's inverted shift register survives the partition testbench, with an
  argument from the asserted frame spacing (*Proustite-RXBF verification*, section *Surviving mutants*).
- The metal-only change's flag wire runs 2.5 mm through spare buffers, and the sign-off allows at most 12 bench runs,
  so ``beam_sat`` runs in one run with ``saturation``; ``tests/run_bench.sh`` runs all 13 alone.
- The shift power script reads the layout files in place for every window, so a layout rebuilt during a run is taken
  up silently; the release 1.3 shift run read a copy.

Building and checking
---------------------

``make ci`` is the test command: lint, synthesis, the sign-off command's design, bench, coverage and mutant checks, the
partition testbench with its bad input, the clock gate testbenches with their two bad copies of the RTL, the layout of both levels through the ECO and final stages, the gate on the
flow's reports, the clock windows gate's bad input, the top's route stage on a partition abstract with a covered pin,
equivalence, the scan shift and four-state checks, the early sign-off checks, the floorplan check, and the bad inputs
of the power scripts, of the drop across the hierarchy and of the clock trial. It takes about 10 minutes at 8 threads.

``make signoff`` rebuilds every level to GDS and the hand-off views, runs the whole sign-off at both levels, and then
the project's own checks: scan shift, four-state check, flat timing and skew with their bad inputs, floorplan check,
clock windows gate, the route stage's stop on a covered partition pin, power scripts, timer correlation, drop across
the hierarchy, the read-back of the hand-off views with its bad views, the chip route trial of the top's abstract
with its bad abstract, the clock trial with its bad inputs, releases 1.0, 1.1 and 1.2 rebuilt from their commits with
the frozen check against release 1.2, and the clock gate testbenches. Give it ``THREADS=8``: the layouts of the top
depend on the thread count, and a
different ``THREADS`` lays both levels out again. ``make eco-metal`` and ``make eco-metal-signoff`` build and sign off
the metal-only change (*The metal-only change*). The layout stages are ``make floorplan``, ``place``, ``cts``,
``route``, ``eco`` and ``final``, each for both levels or with ``-partition`` or ``-top``. The ECO stage repairs the
routed database and reports what it changed (``eco_changes.rpt``).

Hand-off views
--------------

``make views`` writes the views of each level into ``build/handoff/LEVEL/`` with a ``MANIFEST.txt`` of their
checksums: the merged GDS, the LEF abstract (the top's with its six TopMetal2 taps a rail as supply pins), Liberty at
the slow, typical and fast corners (the top's for both modes, each as a late and an early view), a netlist for
simulation and equivalence and one with the physical cells and supplies for LVS, SPEF at the sign-off's three RC
corners, and a standalone SDC for each mode. ``make handoff-readback`` reads the top's LEF and Liberty back as a macro
in the placer and in OpenSTA and compares each port with the full layout, and ``make chip-route-trial`` routes nets to
the top's pins and taps with its LEF as a macro in a chip die. *Proustite-RXBF integration* tells the chip team how to
use them. None of these files is committed.

Tools
-----

The project needs the ``signoff`` command, whose verdict is the sign-off, and the synthesis, place-and-route, simulation
and equivalence tools that ``tools/`` holds the calls of; ``tools/README.rst`` gives their versions and which runs each
step. It also uses Verilator, OpenROAD, OpenSTA, KLayout, GNU Make and Python 3 with NumPy, and the IHP SG13G2 kit
from ``$PDK_ROOT``.

Documents
---------

The documents are in ``doc/``:

- *Proustite-RXBF specification*: function, arithmetic, pipeline, resets and size.
- *Proustite-RXBF interface*: ports, registers and requests that meet.
- *Proustite-RXBF integration*: outline, pins, power taps, clocks, budgets, scan and the hand-off views.
- *Proustite-RXBF floorplan*, *timing*, *test*, *power* and *verification*, and the design review table.

The metal-only change
---------------------

EVENTS bit 6 BEAM_SAT, set when the output stage clamps a beam sample, with its enable in IRQ_ENABLE bit 6, is the first
functional change after the RTL freeze. It comes as the ECO path of *Proustite-RXBF integration*, section *Functional
changes*, describes: ``eco/beam_sat.patch`` holds the change to the RTL and its testbench side, and
``eco/beam_sat.tcl`` maps it onto the spare cells of the release 1.3 top. The frozen RTL and the release's layouts stay
as they are. ``make eco-metal`` applies the patch to a copy under ``build/eco/beam_sat``, synthesizes the patched RTL
there, copies the released partition and top in, rewires the spares and reroutes the touched nets, and compares the
result with the base layout; ``make eco-metal-signoff`` signs both levels of the copy off, the top in
``signoff/rxbf_top_eco.toml``, whose ``frozen`` table holds ports, pins, pin order, outline, placement and base layers,
and the wires and vias of TopVia1 to TopMetal2.

On the release 1.3 top the change took 23 spares (3 flip-flops, 7 buffers and 13 gates from clusters 4, 5, 11, 12,
21, 23, 27, 29 and 32), rerouted 53 nets on Metal1 to Metal5 and Via1 to Via4, and added, removed, resized and moved no
cell (``scripts/eco_layers.py``). The spare flip-flops are clocked through their cluster's gate, which is held open, so
the mapping needed no change for them; the register file's nets that the change joins were found again on the new
synthesis (commit e8b2350 of the mapping script). The sign-off of the changed top is in the release record.
Note that a negative beam cannot clamp: the running sum is at least -2^27, and (-2^27 + 8) >>> 4 is -2^23, inside the
24-bit range, so only the positive side sets the bit.

Release 1.3
-----------

Release 1.3 is the commit whose message begins with "Release 1.3". Its layouts are built by the flow of commit 8b53bc7
at 8 threads (the partition's final DEF is byte for byte that of commit df30a15) and were signed off by the runs
2026-12-24-partition-signoff-df30a15 and 2026-12-24-top-signoff-8b53bc7, both SIGNOFF PASS with the record. The release
record, ``runs/2026-12-24-release-1.3.rst``, lists every run, verdict and time, and what was left out. ``signoff run
--release`` gave SIGNOFF PASS at both levels (30 and 31 checks). ``.ci/run`` passed all 18 steps in 18 minutes 25
seconds on a clean clone of commit 4f7f3ed, which differs from the release only in documents and run records; ``make
THREADS=8 signoff`` was not run as one command from a clean checkout, but its parts ran one by one on the same layouts. ``make
release-1.0``, ``make release-1.1`` and ``make release-1.2`` rebuild the earlier releases from their commits.

What changed against release 1.2:

- The power report of release 1.2 was split by unit and cell kind (``scripts/power_split.py``), which placed the rise
  of 7.22 mW against release 1.1 in the spare flip-flops' clock pins (2.93 mW) and a larger partition clock tree
  (4.3 mW in all), and showed 1,760 of each partition's 4,580 registers clocked in every cycle (run record *Workload
  power of releases 1.1 and 1.2 traced*).
- The RTL gates the delay accumulators, the active slopes, the late read copies, the echo FIFO write words, the lanes'
  active weights, the partition sum's data registers and the sequencer's table write data (*Proustite-RXBF
  specification*, section *Clock gating*). Workload power fell from 177.83 to 145.01 mW (*Proustite-RXBF power*,
  section *Power recovery of release 1.3*). A testbench in new files checks that each new gate opens only in the
  cycles that the specification names (``make gating-bench``, run record *Clock gate testbenches*).
- The spare clusters are laid before placement, 30 um clear of the macros, in four rows with each tie cell among its
  pins, and each with a clock gate held open ahead of its flip-flops: 34 in the partition and 37 at the top. Global
  routing fell from 40 and 45 to 11 and 10 gcells over, and ``make clock-trial`` passes (run records *Cost of the spare
  cells, traced* and *Spare cells at lower cost*).
- The flow holds release 1.2's outline, grid pitch and signal pins, and its repairs aim for 0.3 ns of setup in the
  partition and 0.7 ns at the top (run record *Clock gates of release 1.3*). Ports, pins, pin order and outline are
  release 1.2's at both levels, by the sign-off's frozen check against release 1.2 rebuilt from its commit.

Release 1.2
-----------

Release 1.2 is the commit whose message begins with "Release 1.2". Its layouts are built by the flow of commit 620f9d2
at 8 threads and were signed off by the runs 2026-12-24-partition-signoff-620f9d2 and 2026-12-24-top-signoff-620f9d2,
both SIGNOFF PASS with the record (29 and 30 checks). ``signoff run --release`` gave SIGNOFF PASS at both levels on the
same layouts (30 and 31 checks), with the kit's extra DRC rules and metal density left out as it does for a release of
this size. From a clean clone of commit 35c28f6, which differs from the release only in files that ``make ci`` does not
read, ``.ci/run`` passed all 17 steps in 19 minutes 14 seconds; ``make signoff`` was not run whole from a clean
checkout, but its parts ran one by one on the same layouts. ``make release-1.1`` and ``make release-1.0`` rebuild the earlier releases from their commits into
``build/release-1.1`` and ``build/release-1.0`` (``git archive``, then their own ``make gds``). The release record,
``runs/2026-12-24-release-1.2.rst``, lists every run, verdict and time, and what was left out.

What changed against release 1.1:

- Both levels carry spare cells in the base layers, 44 clusters in the partition and 45 at the top, each of two scan
  flip-flops and sixteen gates, with every placed cell within 153 um of a whole cluster against 200 um (*Proustite-RXBF
  floorplan*, section *Spare cells*, and run 2026-12-24-spares-1.2). Top setup rose from +0.652 to +0.804 ns, partition
  setup fell from +0.343 to +0.315 ns and its hold from +0.094 to +0.088 ns, workload power rose from 170.61 to
  177.83 mW and global routing from 20 and 6 to 40 and 45 gcells over.
- Ports, pins, pin order and outline are release 1.1's at both levels, by the sign-off's frozen check against release
  1.1 rebuilt from its commit. *Proustite-RXBF integration*, section *Changes against release 1.1*, lists what changed
  inside the outline.
- The testbenches share their stimulus functions in ``tb/rxbf_stimulus.svh``, with every result and mutant count
  unchanged (run 2026-12-24-shared-stimulus).
- The metal-only change above is the first one mapped onto the spares.

Release 1.1
-----------

Release 1.1 is commit 7b8dc2c, whose message begins with "Release 1.1". Its layouts are built by the flow of commit
00cd31d and were signed off by the runs 2026-12-24-partition-signoff-00cd31d and 2026-12-24-top-signoff-00cd31d, both
SIGNOFF PASS with the record. ``signoff run --release`` gave SIGNOFF PASS at both levels on the same layouts (30 and 31
checks), with the kit's extra DRC rules and metal density left out as it does for a release of this size. The release
record, ``runs/2026-12-24-release-1.1.rst``, lists every item. From a clean checkout of the release commit,
``.ci/run`` passed all 17 steps in 11 minutes 38 seconds, and ``make THREADS=8 signoff`` gave SIGNOFF PASS at both
levels and passed every project check in 39 minutes 56 seconds, on DEFs and GDS equal byte for byte to the signed-off
ones.

What changed against release 1.0:

- The top's ``clk`` tree is built for the floorplan: the partitions hang on a spine of their own and the top's
  registers are delayed to meet them on trial routes of the clock tree stage. Insertion at slow fell from 5.03 to
  2.62 ns, the skew across the hierarchy from 0.611 to 0.219 ns, global routing from 86 to 6 gcells over, and the top's
  setup at sign-off rose from +0.348 to +0.652 ns (run 2026-12-24-top-clock-00cd31d). ``make clock-trial`` shows the
  tree holding on a heavier and slower partition view.
- The top's timing views never read a port better than the layout: a late and an early view for each mode and
  corner, with the reconvergence credit in the outputs' arcs and ideal clocks for the inputs bounded by a maximum delay
  alone (run 2026-12-24-handoff-views-1.1).
- The partition's abstract leaves a window round each pin, the top's router is held to the partitions' obstructions,
  and the top's abstract routes in a chip die to pins on each side and to every tap (run 2026-12-24-abstract-routing).
- The partition has a testbench of its own, which kills two of the three surviving mutants (run
  2026-12-24-partition-bench).
- Ports, pins, pin order and outline are release 1.0's, by the sign-off's frozen check (run 2026-12-24-frozen-00cd31d),
  and the partition's layout is byte for byte release 1.0's. *Proustite-RXBF integration*, section *Changes against
  release 1.0*, lists what changed inside the outline.

Release 1.0
-----------

Release 1.0 is commit c3a1be4, whose message begins with "Release 1.0". Its layouts are built by the flow of commit
4103ec5. ``make release-1.0`` rebuilds it from its commit into ``build/release-1.0`` (``git archive``, then its own
``make gds``), with DEFs equal byte for byte to the released ones. Its layouts were signed off by the runs 2026-12-24-partition-signoff-4103ec5 and
2026-12-24-top-signoff-4103ec5, both SIGNOFF PASS with the record. ``signoff run --release`` gave SIGNOFF PASS at both
levels on the same layouts (30 and 31 checks), with the kit's extra DRC rules and metal density left out as it does
for a release of this size. From a clean checkout of c3a1be4, ``.ci/run`` passed all 15 steps in 9 minutes 9 seconds,
and ``make THREADS=8 signoff`` gave SIGNOFF PASS at both levels and passed every project check in 30 minutes 29
seconds, on layouts equal byte for byte to the signed-off ones. The release record, ``runs/2026-12-24-release-1.0.rst``,
lists every item.
