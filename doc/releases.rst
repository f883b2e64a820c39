Proustite-RXBF releases
=======================

A release of Proustite-RXBF is a commit whose message begins with "Release" and its number. It fixes the RTL, the
flow commit and thread count that build its layouts, and the sign-off runs that judged those layouts with the record.
From release 1.1 on, a release keeps the ports, pin shapes, pin order and outline of the release before it, and the
sign-off's frozen check confirms this against that release rebuilt from its commit. ``make release-N`` rebuilds
release N into ``build/release-N`` (``git archive`` of its commit, then its own ``make gds``). The Makefile holds the
commits of releases 1.0 to 1.5, and ``make frozen`` holds the layouts to release 1.4.

Each release has a release record among the run records, which lists every run, verdict and time, and what was left
out. The releases are given here newest first.

Since release 1.5
-----------------

Commit 6fe7795 holds the register file's TAP acknowledge through a core reset, so that a core reset never changes a
result that the TAP is taking (run record *TAP result at a core reset*). Commit a14f0ba (after 201008b) gives the
aligner, sequencer and register file a core reset that asserts on ``clk`` edges, so that no acknowledge or result takes a
value that the reset changes between edges (run record *Results against a core reset*). Neither is a release. The
partition's layout is release 1.5's, and the top was laid out again by the same flow at 8 threads (final DEF sha256
073278e58e971382). Ports, pins, pin order and outline are release 1.4's (frozen check, 4 of 4 at both levels). Both
levels passed sign-off at both grades with the record on the layouts of a14f0ba. Commit cea437e adds the top-level
run ``abort_reset``, with no change to the RTL or the layouts (run record *A core reset during an aborted line*).

Release 1.5
-----------

Release 1.5 is commit e422650, whose message begins with "Release 1.5" (an earlier commit, 60a5dbb, carries the same
words but left release 1.4 out of ``make signoff``, so it is not the release). It adds the speed grade of 165 MHz (``clk`` 6.060 ns, ``axi_aclk`` 12.120 ns) on the RTL of release 1.4.
One set of layouts per level, built by the flow of commit 3ce8f80 at 8 threads and closed at 165 MHz (final DEFs
sha256 02e0b9f25cfd56c0 and 8228192098d571c6), is signed off at 150 MHz, the sign-off of record, and at 165 MHz. The
runs 2026-12-25-partition-signoff-1.5 and 2026-12-25-top-signoff-1.5 (150 MHz) and 2026-12-25-partition-signoff-165
and 2026-12-25-top-signoff-165 gave SIGNOFF PASS with the record (29 and 30 checks), and ``signoff run --release``
SIGNOFF PASS at both levels and both grades (30 and 31 checks). The release record is run record *Speed grade of
165 MHz*. On clean checkouts of the release commit, ``.ci/run`` passed all 18 steps in 17 minutes 52 seconds and
``make THREADS=8 signoff`` exited 0 in 1 hour 42 minutes, with the same final DEFs and figures. ``make release-1.5``
rebuilds both final DEFs byte for byte.

Changes against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Both levels' functional constraints take the clock period from one grade file (``RXBF_GRADE`` 150 or 165), and the
  partition's port budget is derived from it, 3.49 ns at 150 MHz (3.5 ns before) and 3.18 ns at 165 MHz. Each level
  has a 165 MHz sign-off configuration, whose testbench runs at 6.060 ns.
- Synthesis and layout run at 165 MHz. The partition has 25,324 synthesized cells (24,681), the top 4,956 (4,960).
  The top's global routing keeps 95% of its Metal3 and Metal5 tracks (85%), the routed repair aims at 0.12 ns of
  hold, and the top's ECO stage takes out delay cells that its outputs no longer need.
- At 150 MHz the block's workload power is 146.99 mW (144.73 mW), setup +0.739 and +0.822 ns (+0.486 and +0.714 ns),
  hold +0.129 and +0.135 ns, the top's drop 0.436% (0.545%).
- The hand-off has one functional SDC per level and grade, and ``make signoff`` runs the sign-off and the project's
  checks at both grades. Ports, pins, pin order and outline are release 1.4's (``make frozen``).

Release 1.4
-----------

Release 1.4 is commit 9aee8bd, whose message begins with "Release 1.4". It carries BEAM_SAT (EVENTS and IRQ_ENABLE bit 6)
in the RTL, taken unchanged from the metal-only change of release 1.3 (commit a32deee), so that the RTL, its netlists
and the layout with the metal-only change are one function. Its layouts are built by the flow of commit 4413a36 at 8
threads. The partition's final DEF is byte for byte release 1.3's (sha256 457937fb), since its RTL and flow did not
change. The runs 2026-12-25-partition-signoff-1.4 and 2026-12-25-top-signoff-1.4 signed them off, both SIGNOFF PASS
with the record (29 and 30 checks). ``signoff run --release`` gave SIGNOFF PASS at both levels, with 30 checks for the
partition and 31 for the top. On clean checkouts of the release commit, ``.ci/run`` passed all 18 steps in 17 minutes
13 seconds and ``make THREADS=8 signoff`` exited 0 in 55 minutes 5 seconds, with the same final DEFs and figures.
``make release-1.4`` rebuilds both final DEFs byte for byte. The release record is run record *Release 1.4*.

Changes against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- BEAM_SAT is part of the RTL, the specification (section *Beam saturation*), the interface's register map, the
  verification plan, the model, the cases and the testbench. ``rtl/`` is byte for byte the RTL that was signed off as
  ``rxbf_top-eco``, and ``make equiv-release-1.3-eco`` proves the final netlist of the release 1.3 top with the
  metal-only change equal to it, with ``scan_en`` held at 0.
- The top has 4,960 synthesized cells (4,828 at release 1.3). Its setup slack is +0.714 ns and hold +0.117 ns at
  sign-off, the block's workload power 144.73 mW (145.01 mW at release 1.3), and the top's drop at the workload
  0.545% (0.500%).
- The top's clock tree stage hangs the table SRAMs after both rounds of subtree delays (commit 4413a36), and the ECO
  stage's second hold repair round, which no layout needed, was taken out (commit 3cc3526).
- The testbench times the switch wait from the ports in the ``trigger`` run, which catches top mutant 107.
- ``eco/`` holds no change. The mapping procedures are in ``flow/common/eco_metal.tcl``, and release 1.3's change is
  rebuilt from its commit by ``make release-1.3-eco`` (*Proustite-RXBF integration*, section *Functional changes*).
- The shift power script reads copies of its inputs and refuses inputs that changed during its run.
- Ports, pin shapes, pin order and outline are release 1.3's. The frozen check against release 1.3 rebuilt from its
  commit passes at the top (4 of 4), and the partition's final DEF equals release 1.3's.

Release 1.3
-----------

Release 1.3 is commit aff85da, whose message begins with "Release 1.3". Its layouts are built by the flow of commit
8b53bc7 at 8 threads (the partition's final DEF is byte for byte that of commit df30a15) and were signed off by the
runs 2026-12-24-partition-signoff-df30a15 and 2026-12-24-top-signoff-8b53bc7, both SIGNOFF PASS with the record (29
and 30 checks). ``signoff run --release`` gave SIGNOFF PASS at both levels, with 30 checks for the partition and 31
for the top (message of commit aff85da). The names and times of these two runs were not recorded.

``.ci/run`` passed all 18 steps in 18 minutes 25 seconds on a clean clone of commit 4f7f3ed. That commit differs from
the release in documents, run records and the text of the ``top_utilization`` row of ``signoff/pending``. ``make ci``
reads none of the documents, and of the pending row only its key, which did not change. ``make THREADS=8 signoff``
was not run as one command from a clean checkout, but its parts ran one by one on the same layouts at 8 threads after
the sign-off runs, and every project check passed. At the release, ``make release-1.0``, ``make release-1.1`` and
``make release-1.2`` rebuilt the earlier releases from their commits. The release record is run record *Release 1.3*.

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The power report of release 1.2 was split by unit and cell kind (``scripts/power_split.py``). The split placed the
  rise of 7.22 mW against release 1.1 in the spare flip-flops' clock pins (2.93 mW) and a larger partition clock tree
  (4.3 mW in all), and showed 1,760 of each partition's 4,580 registers clocked in every cycle (run record *Workload
  power of releases 1.1 and 1.2 traced*).
- The RTL gates the delay accumulators, the active slopes, the late read copies, the echo FIFO write words, the lanes'
  active weights, the partition sum's data registers and the sequencer's table write data (commit 3e2ccb3,
  *Proustite-RXBF specification*, section *Clock gating*). Workload power fell from 177.83 to 145.01 mW
  (*Proustite-RXBF power*, section *Power recovery of release 1.3*). A testbench in new files checks that each new
  gate opens only in the cycles that the specification names (``make gating-bench``, run record *Clock gate
  testbenches*).
- The spare clusters are laid before placement, 30 um clear of the macros, in four rows with each tie cell among its
  pins, and each with a clock gate held open ahead of its flip-flops. There are 34 in the partition and 37 at the top.
  Global routing fell from 40 and 45 to 11 and 10 gcells over, and ``make clock-trial`` passes (run records *Cost of
  the spare cells, traced* and *Spare cells at lower cost*).
- The flow holds release 1.2's outline, grid pitch and signal pins, and its repairs aim for 0.3 ns of setup in the
  partition and 0.7 ns at the top (run record *Clock gates of release 1.3*). Ports, pins, pin order and outline are
  release 1.2's at both levels, by the sign-off's frozen check against release 1.2 rebuilt from its commit.

BEAM_SAT as a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

EVENTS bit 6 BEAM_SAT is set when the output stage clamps a beam sample, and its enable is IRQ_ENABLE bit 6. It is the
first functional change after the RTL freeze, and release 1.3 carries it as a metal-only change on its top, by the ECO
path that *Proustite-RXBF integration*, section *Functional changes*, describes. In the release commit,
``eco/beam_sat.patch`` holds the change to the RTL and its testbench side, and ``eco/beam_sat.tcl`` maps it onto the
spare cells of the release 1.3 top. The release's RTL and layouts stay as they are. ``make release-1.3-eco`` builds
the change again from that commit.

``make eco-metal`` applies the patch to a copy under ``build/eco/beam_sat`` and synthesizes the patched RTL there. It
then copies the released partition and top in, rewires the spares, reroutes the touched nets and compares the result
with the base layout. ``make eco-metal-signoff`` signs both levels of the copy off. The top is signed off in
``signoff/rxbf_top_eco.toml``, whose ``frozen`` table holds ports, pins, pin order, outline, placement and base layers,
and the wires and vias of TopVia1 to TopMetal2.

On the release 1.3 top the change took 23 spares (3 flip-flops, 7 buffers and 13 gates from clusters 4, 5, 11, 12,
21, 23, 27, 29 and 32). It rerouted 53 nets on Metal1 to Metal5 and Via1 to Via4, and added, removed, resized and
moved no cell (``scripts/eco_layers.py``). The spare flip-flops are clocked through their cluster's gate, which is
held open, so the mapping needed no change for them. The register file's nets that the change joins were found again
on the new synthesis (commit e8b2350 of the mapping script).

The changed top gave SIGNOFF PASS with 30 checks and the record, as ``rxbf_top-eco`` (run 2026-12-24-eco-beam-sat-1.3,
commit 4555ead, run record *BEAM_SAT on the release 1.3 top*):

- The frozen check held every cell, the fill and TopVia1 to TopMetal2 (10 of 10 items).
- Both modes met setup and hold at every corner, +0.364 ns and +0.102 ns. The worst setup path is the core reset into
  ``u_part1``, whose net the new flip-flops' resets joined.
- The patched testbench passed.

The partition, byte for byte release 1.3's, was signed off again in the copy, and the scan shift passes on the
changed top. ``signoff run --release`` on the changed top, which release 1.2 left out, gave SIGNOFF PASS with 31
checks.

Note that a negative beam cannot clamp. The running sum is at least -2^27, and (-2^27 + 8) >>> 4 is -2^23, inside the
24-bit range, so only the positive side sets the bit.

Commit a32deee takes the change into the RTL as it was signed off as ``rxbf_top-eco``, so that ``rtl/`` equals the
signed-off patched copy's byte for byte.

Release 1.2
-----------

Release 1.2 is commit c9c972d, whose message begins with "Release 1.2". Its layouts are built by the flow of commit
620f9d2 at 8 threads and were signed off by the runs 2026-12-24-partition-signoff-620f9d2 and
2026-12-24-top-signoff-620f9d2, both SIGNOFF PASS with the record (29 and 30 checks). ``signoff run --release`` gave
SIGNOFF PASS at both levels on the same layouts (30 and 31 checks), with the kit's extra DRC rules and metal density
left out, as the command does for a release of this size.

From a clean clone of commit 35c28f6, which differs from the release only in files that ``make ci`` does not read,
``.ci/run`` passed all 17 steps in 19 minutes 14 seconds. ``make signoff`` was not run whole from a clean checkout, but
its parts ran one by one on the same layouts. ``make release-1.1`` and ``make release-1.0`` rebuilt the earlier
releases from their commits into ``build/release-1.1`` and ``build/release-1.0``. The release record is run record
*Release 1.2*.

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Both levels carry spare cells in the base layers, 44 clusters in the partition and 45 at the top, each of two scan
  flip-flops and sixteen gates. Every placed cell is within 153 um of a whole cluster against 200 um
  (*Proustite-RXBF floorplan*, section *Spare cells*, and run 2026-12-24-spares-1.2). Top setup rose from +0.652 to
  +0.804 ns, partition setup fell from +0.343 to +0.315 ns and its hold from +0.094 to +0.088 ns. Workload power rose
  from 170.61 to 177.83 mW, and global routing from 20 and 6 to 40 and 45 gcells over.
- Ports, pins, pin order and outline are release 1.1's at both levels, by the sign-off's frozen check against release
  1.1 rebuilt from its commit. *Proustite-RXBF integration*, section *Changes against release 1.1*, lists what changed
  inside the outline.
- The testbenches share their stimulus functions in ``tb/rxbf_stimulus.svh``, with every result and mutant count
  unchanged (run 2026-12-24-shared-stimulus).
- BEAM_SAT, the change of *BEAM_SAT as a metal-only change*, was the first change mapped onto the spares. On release
  1.2's top it took 22 spares, rerouted 53 nets and added, removed or moved no cell. The changed top was signed off as
  ``rxbf_top-eco`` with SIGNOFF PASS, 30 checks and the record (run 2026-12-24-eco-beam-sat, commit c9c972d, run
  record *BEAM_SAT in metal alone*).

Release 1.1
-----------

Release 1.1 is commit 7b8dc2c, whose message begins with "Release 1.1". Its layouts are built by the flow of commit
00cd31d and were signed off by the runs 2026-12-24-partition-signoff-00cd31d and 2026-12-24-top-signoff-00cd31d, both
SIGNOFF PASS with the record. ``signoff run --release`` gave SIGNOFF PASS at both levels on the same layouts (30 and 31
checks), with the kit's extra DRC rules and metal density left out, as the command does for a release of this size.

From a clean checkout of the release commit, ``.ci/run`` passed all 17 steps in 11 minutes 38 seconds, and ``make
THREADS=8 signoff`` gave SIGNOFF PASS at both levels and passed every project check in 39 minutes 56 seconds, on DEFs
and GDS equal byte for byte to the signed-off ones. The release record is run record *Release 1.1*.

Changes against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's ``clk`` tree is built for the floorplan. The partitions hang on a spine of their own, and the top's
  registers are delayed to meet them on trial routes of the clock tree stage. Insertion at slow fell from 5.03 to
  2.62 ns, the skew across the hierarchy from 0.611 to 0.219 ns and global routing from 86 to 6 gcells over, and the
  top's setup at sign-off rose from +0.348 to +0.652 ns (run 2026-12-24-top-clock-00cd31d). ``make clock-trial`` shows
  the tree holding on a heavier and slower partition view.
- The top's timing views never read a port better than the layout. There is a late and an early view for each mode
  and corner, with the reconvergence credit in the outputs' arcs and ideal clocks for the inputs bounded by a maximum
  delay alone (run 2026-12-24-handoff-views-1.1).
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
4103ec5 and were signed off by the runs 2026-12-24-partition-signoff-4103ec5 and 2026-12-24-top-signoff-4103ec5, both
SIGNOFF PASS with the record. ``signoff run --release`` gave SIGNOFF PASS at both levels on the same layouts (30 and 31
checks), with the kit's extra DRC rules and metal density left out, as the command does for a release of this size.
``make release-1.0`` rebuilds it from its commit with DEFs equal byte for byte to the released ones.

From a clean checkout of c3a1be4, ``.ci/run`` passed all 15 steps in 9 minutes 9 seconds, and ``make THREADS=8
signoff`` gave SIGNOFF PASS at both levels and passed every project check in 30 minutes 29 seconds, on layouts equal
byte for byte to the signed-off ones. The release record is run record *Release 1.0*.
