Proustite-RXBF timing
=====================

Proustite-RXBF is timed on two levels. The partition ``rxbf_partition`` is closed on its own against port budgets, and
the top ``rxbf_top`` is closed with the partition as a hardened block. Because the four partition copies only meet each
other and the top through those budgets, you also time the whole block flat, with every copy's own cells and wires, and
measure the clock skew across the hierarchy. The block is rated at two speed grades, 150 MHz and 165 MHz, on one set of
layouts. This guide describes the constraints of both levels at both grades, the flat checks and their latest results.

Modes and clocks
----------------

Each level has one constraint file for each mode, which sets the periods and sources the level's common file. In
``func`` the periods of ``clk`` and ``axi_aclk`` are those of the speed grade (*Speed grades*).

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Levels
   * - ``clk``
     - by grade
     - 40 ns
     - top and partition
   * - ``axi_aclk``
     - twice ``clk``'s
     - 40 ns
     - top
   * - ``tck``
     - 50 ns
     - 40 ns
     - top

In ``func`` the constraints hold ``test_mode`` at 0, so the clock gates and reset synchronizers are timed as they are
used. In ``shift`` they hold ``test_mode`` and ``scan_en`` at 1, so only the scan chains and the reset bypass are timed.
``clk`` and ``axi_aclk`` come from one source with their rising edges aligned, so they are timed together as
synchronous clocks. ``tck`` is asynchronous to both.

Every clock has a setup uncertainty of 0.2 ns and a hold uncertainty of 0.05 ns. On-chip variation is a derate of 0.95
early and 1.05 late on cell and net delays. You time at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V,
-40 C for the cells, -55 C for the SRAMs). Every input is driven by ``sg13g2_buf_4`` and every output has a load of
10 fF.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Level
     - Reason
   * - ``scan_en`` bounded to one ``clk`` period from the top's port, and to half of it from each partition's pin,
       no hold check
     - ``func``
     - both
     - ``scan_en`` is static in functional operation and moves only while the clocks are stopped for test. The
       partition's half leaves the other half to the top's tree; flat timing judges the whole.
   * - ``rst_n`` bounded to one ``clk`` period and ``trst_n`` to one ``tck`` period, no hold check
     - both
     - top
     - Each reset asserts asynchronously and is released through a synchronizer on its own clock. ``rst_n`` also enters
       the two-flop synchronizer that resets the aligner, sequencer and register file on ``clk`` edges.
   * - ``tck`` to ``clk`` and ``clk`` to ``tck`` bounded to one ``clk`` period, no hold check
     - both
     - top
     - The TAP and the core exchange requests by a four-phase handshake through two-flop synchronizers, and the data is
       held still while the request is up.

The partition times ``rst_n`` as an ordinary input, because it comes from the top's reset synchronizer on ``clk``. No
exception names the ``clk`` and ``axi_aclk`` crossing. It is timed as a synchronous path, so the skew between the two
trees must stay small (see *Clock trees*).

Port budgets
------------

Every input delay and output delay counts from the mean clock arrival at the level's registers, so a budget does not
move when the tree grows. Every minimum delay is 0, so each level keeps its own hold margin. The top's budgets below are
the same at both grades. The partition's follow the period, and *Speed grades* derives them with what each budget leaves
inside the block.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``adc_*``
     - ``clk``
     - 3.0
     -
   * - ``beam_*``, ``irq``
     - ``clk``
     -
     - 2.7
   * - ``s_axi_*``, ``axi_aresetn``
     - ``axi_aclk``
     - 6.7
     - 6.7
   * - ``tms``, ``tdi``
     - ``tck``, falling edge
     - 10.0
     -
   * - ``tdo``
     - ``tck``
     -
     - 10.0
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 3.0
     - 2.7
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``axi_aclk``
     - 3.0
     - 2.7
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``tck``
     - 3.0
     - 2.7

.. list-table:: Partition ports
   :header-rows: 1

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
   * - ``part_index*``, ``chan_in_*``, ``sum_in_*``, ``coef_*``, ``rst_n``, ``scan_in*``
     - the grade's external delay
     -
   * - ``chan_out_*``, ``sum_out_*``, ``status_*``, ``scan_out*``
     -
     - the grade's external delay

All partition ports are on ``clk``, and each one meets a register of the neighbour or of the top. A path between two
partitions is therefore one partition's output part, the channel and the next partition's input part, and the external
delay splits one period between them (*Speed grades*). In ``shift`` the partition keeps the external delay of the
grade's functional period. The flat timing below checks that the split holds on the real layout.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Measured over
   * - Register skew of ``clk``
     - 0.7 ns
     - Every ``clk`` register of the top and of the four partition copies, flat
   * - ``axi_aclk`` against ``clk``
     - 0.3 ns
     - Every pair of a ``clk`` and an ``axi_aclk`` register joined by a timed path, at both corners
   * - SRAM clock lead
     - above 0 and at most 0.6 ns
     - Each SRAM clock pin against the mean arrival of the ``clk`` registers of its own copy

The SRAMs are clocked early on purpose, so they are left out of the register skew and judged by their lead. The layout
aims at a lead of 0.5 ns within a window of 0.1 ns at the slow corner, so the limit is 0.6 ns. At the fast corner the
whole tree is faster and the lead shrinks with it, so only a lead at or below 0 fails there. The leads and their limits
are the same at both grades, and *Speed grades* derives what the read path needs of them. Clock gates are not
counted as leaves, because the registers behind them are. Each arrival is the mean of the early and the late arrival,
so the derates do not count as skew.

How the top's tree is built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``clk`` tree is built by the clock tree stage for the floorplan, not left to the tree builder. The builder
takes a block's clock pin as a sink with the insertion of its timing view, and makes up that latency for every other
sink with chains of small buffers. On the release 1.0 layouts that gave 37 levels and 4.8 ns of insertion, and a
change of 0.1 ns in the partition's view moved the whole tree by 0.8 ns (run 2026-12-24-top-clock-00cd31d).

The stage therefore takes the partitions' ``clk`` pins and the table SRAMs off the clock, lets the builder build the
trees of the top's own registers (repeaters every 600 um, since the top's tree spans 4.6 mm from the port), and then
builds the rest itself.

- The partitions hang on a spine along the north strip: an H-tree of ``sg13g2_buf_16`` from a root beside the ``clk``
  port, a trunk to the middle of the four pins, a branch to the middle of each pair and an ``sg13g2_buf_8`` beside each
  pin. Every copy sees five cells and the same wire, and the pins lie within 0.03 ns of each other.
- A partition's registers arrive at its pin plus the longest clock path of its view, less the spread of its own
  registers, which ``flow/partition/sinks.tcl`` measures on the partition's final layout (``clock_sinks.tcl``).
- A chain of delay cells and trim buffers goes ahead of the top tree's root, or ahead of the spine's root when the
  top's tree is the later one, until the mean of the top's registers meets the partitions' mean. ``axi_aclk`` gets a
  chain of its own, aimed at the middle of the ``clk`` registers that it exchanges data with.
- Placement parasitics read the top's tree about 0.3 ns early against extraction, so the chains are set on the
  extraction of trial routes, whose wires are then taken out. On the first two trial routes the stage also delays the
  subtrees that end more than 0.1 ns (then 0.05 ns) before their latest sibling, never past that sibling. The table
  SRAMs are hung after the first balancing, each behind a buffer beside its tree net.

The floor of the insertion is the partition's own longest clock path plus the spine's delay to the farthest copy. On
the layouts of commit 00cd31d it is 2.535 ns at slow, and the latest ``clk`` register arrives at 2.615 ns.
``make clock-report`` prints these figures, and ``make clock-trial`` lays the top out again on a partition view whose
``clk`` pin is 30% heavier and whose insertion is 0.1 ns longer, and fails when the insertion moves more than 0.1 ns
beyond the view's own change, the skew more than 0.1 ns, or global routing more than 20 gcells over capacity.

Clock windows
~~~~~~~~~~~~~

The top's clock tree stage ends with a trial route of the saved database and checks the result at the slow and the
fast corner on its extraction. Routing and the later repairs still move every figure a little, so the stage holds each
one inside a window that is narrower than the flat limit, and stops (make stops with it) when one leaves its window.
The stage prints one PASS or FAIL line for each item and adds it to ``cts_checks.rpt`` as ``window/NAME
VALUE:LOW:HIGH``, and ``scripts/flow_gate.py`` judges those lines whatever the last stage reached.

.. list-table::
   :header-rows: 1

   * - Target
     - Aim of the clock tree stage
     - Window at the clock tree stage
     - Flat limit
   * - Lead of each table SRAM over the mean of the top's 1,380 ``clk`` registers
     - 0.40 ns at slow, within 0.1 ns
     - 0.20 to 0.55 ns at slow, 0.10 to 0.55 ns at fast
     - above 0 and at most 0.6 ns
   * - Lead of each partition SRAM over its own copy's registers
     - 0.5 ns at slow, within 0.1 ns
     - not gated, listed as ``macro_clock_ahead`` in the partition's check report
     - above 0 and at most 0.6 ns
   * - ``clk`` to ``axi_aclk``, worst register pair
     - ``axi_aclk`` mean within 0.05 ns of the middle of its 93 ``clk`` registers at slow, on trial routes
     - -0.25 to 0.25 ns
     - -0.3 to 0.3 ns
   * - The top's registers against the partitions'
     - means within 0.05 ns at slow, on trial routes
     - not gated, judged by the flat register skew
     - 0.7 ns over every register
   * - Core register skew
     - subtrees balanced within 0.1 ns on trial routes
     - 0.50 ns over the top's ``clk`` registers
     - 0.7 ns over every register, flat

Trial routes of the same cells differ by up to 0.05 ns in either gap, which sets the aims. The skew window of 0.5 ns
leaves 0.2 ns under the flat limit for a later change. On the layouts of commit 00cd31d the stage's last trial route
gave table SRAM leads of 0.415 to 0.460 ns at slow, pairs within 0.053 ns and 0.159 ns of skew over the top's
registers, and the routed layout gave 0.095 ns on the pairs and 0.219 ns of skew flat.

The ECO stage measures the same items again on the extracted routes and stops when one leaves its flat limit (a
lead above 0 and at most 0.6 ns, a pair within 0.3 ns, the top's own register skew within 0.7 ns), so that a flow
change that breaks them stops the layout where CI runs it, not only the flat checks of ``make signoff``. The flow gate
reads these lines as ``rxbf_top eco ...``.

``make check-cts-gate`` runs the stage on the placed top with ``SRAM_CLOCK_OFFSET=1.5``, which replaces the planned
offset for that run. It passes only if the stage fails, all four table SRAMs fail their lead at slow, and the flow gate
reads the failures from the report.

Timer correlation
~~~~~~~~~~~~~~~~~

The flow extracts routed blocks with the technology LEF's via resistances, and times each corner with the rules'
capacitance scaled as the sign-off does (1.12 at slow, 0.88 at fast). The platform's RC settings put most cuts at a
tenth of the LEF's resistance for the estimates, and the extraction read them from the same database, so routes up to
TopMetal1 came out with a third of the sign-off's resistance. The flat timing scales its copies of the extracted
parasitics by the same factors. ``make timer-correlation`` compares the flow's slack on the 20 worst setup and the 20
worst hold endpoints of each level, mode and corner with the sign-off's reports of the same layouts, and fails beyond 2%
of the clock period (0.133 ns for ``clk`` at 150 MHz, 0.121 ns at 165 MHz). It does so at each speed grade, with the
flow's timer reading the constraints at that grade (``RXBF_GRADE``) and the grade's own sign-off run
(``build/signoff/LEVEL`` at 150 MHz, ``build/signoff/LEVEL-165`` at 165 MHz). A sign-off report whose clocks run at the
other grade's periods is refused. The tables of 150 MHz go to ``build/correlation``, those of 165 MHz to
``build/correlation/165``. On output ports whose delay counts from a reference register, the flow reads about a tenth of
that register's clock latency worse than the sign-off, and these ports lie outside 2% but not among the worst 20.

Speed grades
------------

The block is rated at two speed grades, which differ only in the periods of ``clk`` and ``axi_aclk``. At both grades
``axi_aclk`` runs at half the frequency of ``clk``, from the same source with the rising edges aligned, ``tck`` runs at
up to 20 MHz and every clock shifts at 25 MHz in ``shift``.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``axi_aclk``
     - ``tck``
     - Use
   * - 150 MHz
     - 6.666 ns
     - 13.332 ns (75 MHz)
     - 50 ns
     - the product, and the sign-off of record
   * - 165 MHz
     - 6.060 ns
     - 12.120 ns (82.5 MHz)
     - 50 ns
     - for a 33 MS/s ADC

Selecting a grade
~~~~~~~~~~~~~~~~~

Both levels' functional constraints, and the partition's shift constraints, source ``constraints/rxbf_grade.tcl``.
The file reads the grade from the environment variable ``RXBF_GRADE``, 150 or 165, and sets the periods of the three
clocks from it. An unset or empty ``RXBF_GRADE`` selects 150 MHz, and any other value stops the constraints with an
error. Every budget that moves with the period is derived from these periods in the constraints themselves, so the two
grades use the same constraint files.

The layouts are closed at 165 MHz. Synthesis and every layout stage run with ``RXBF_GRADE`` set to ``LAYOUT_GRADE`` of
the ``Makefile``, which is 165. ``make signoff`` then signs each level off twice on the same final layouts, against the
specification's limits, whose ``period_ns`` is the longest period that each clock may have:

.. list-table::
   :header-rows: 1

   * - Grade
     - Configuration
     - Results
     - Testbench
   * - 150 MHz
     - ``signoff/LEVEL.toml``
     - ``build/signoff/LEVEL``
     - at 6.666 ns, from ``designs/LEVEL.json``
   * - 165 MHz
     - ``signoff/LEVEL_165.toml``
     - ``build/signoff/LEVEL-165``
     - at 6.060 ns, from ``build/grade/LEVEL_165.json``

Both configurations include the level's limits and ``signoff/LEVEL_common.toml``. The 165 MHz one keeps the mode names
``func`` and ``shift``, so that the limits' clock and port entries bind, and sets ``RXBF_GRADE`` to 165. The top sets it in
``func`` only, because its ``shift`` is the same at both grades, and the partition in both modes, because its port
budgets in ``shift`` follow the grade's functional period. The 150 MHz configurations set it to 150, so that a
grade left in your environment cannot move the sign-off of record. The 165 MHz design description is written by ``make
grade-designs`` (``scripts/grade_design.py``) from the level's own, with the grade's clock periods, so that the
workload, the resets and the TAP runs of the testbench see the grade's ``clk`` and its ratio to ``tck``. The top's 165
MHz run takes the partition's verdict from the partition's 165 MHz run. ``make flat-timing``, ``make clock-skew`` and
``make timer-correlation`` run each grade in turn and set ``RXBF_GRADE`` for each session themselves (*Running the
checks*). A session that you start by hand reads it from the environment like the constraints, so it times the 150 MHz
grade unless you set it.

Budgets by grade
~~~~~~~~~~~~~~~~

The table gives every budget that the period moves. T is the ``clk`` period and d the partition's external delay. A
figure left inside the block is the period less the port's budget, before the setup uncertainty.

.. list-table:: Budgets of both grades (ns)
   :header-rows: 1

   * - Budget
     - Rule
     - 150 MHz
     - 165 MHz
   * - ``clk`` period, T
     - the grade
     - 6.666
     - 6.060
   * - Setup and hold uncertainty, early and late derates
     - the constraints
     - 0.2 and 0.05, 0.95 and 1.05
     - 0.2 and 0.05, 0.95 and 1.05
   * - ``clk`` period after the setup uncertainty
     - T - 0.2
     - 6.466
     - 5.860
   * - Partition external delay d, on every input and output
     - (T - 0.2 + 0.5) / 2, rounded up to 10 ps
     - 3.49
     - 3.18
   * - The partition's own part of a port path
     - T - 0.2 - d
     - 2.976
     - 2.680
   * - Left for the channel wire and the skew between copies, against an allowance of 0.5
     - T - 0.2 - 2 (T - 0.2 - d)
     - 0.514
     - 0.500
   * - ``clk`` to ``axi_aclk`` and ``axi_aclk`` to ``clk`` paths
     - one ``clk`` period
     - 6.666
     - 6.060
   * - ``tck`` to ``clk`` and ``clk`` to ``tck`` crossings, bound
     - one ``clk`` period
     - 6.666
     - 6.060
   * - ``rst_n`` from the top's port, bound
     - one ``clk`` period
     - 6.666
     - 6.060
   * - ``scan_en`` from the top's port, bound
     - one ``clk`` period
     - 6.666
     - 6.060
   * - ``scan_en``, each half: from the partition's pin to its flops, and from the top's port to the partition pins in
       the top's layout stages
     - T / 2
     - 3.333
     - 3.030
   * - ``adc_*`` and ``scan_in[18:0]``, input delay 3.0, left inside the block
     - T - 3.0
     - 3.666
     - 3.060
   * - ``beam_*``, ``irq`` and ``scan_out[18:0]``, output delay 2.7, left inside the block
     - T - 2.7
     - 3.966
     - 3.360
   * - ``s_axi_*`` and ``axi_aresetn``, input and output delay 6.7, left inside the block on each side
     - 2T - 6.7
     - 6.632
     - 5.420
   * - ``scan_in[19]`` and ``scan_out[19]``, input delay 3.0 and output delay 2.7 on ``axi_aclk``, left inside the block
     - 2T - 3.0, 2T - 2.7
     - 10.332, 10.632
     - 9.120, 9.420
   * - Slowest SRAM read at slow, setup slack at its capture register without a clock lead (estimate)
     - T - 0.2 - read - setup, with a read of about 5.5
     - about 0.85
     - about 0.25

``tck`` and its ports (``tms``, ``tdi`` and ``tdo`` at 10 ns, ``trst_n`` bounded to 50 ns) are the same at both grades,
and so is every budget of ``shift`` except the partition's external delay. Hold does not depend on the period, so it is
the same check at both grades.

Partition ports
~~~~~~~~~~~~~~~

A path between two partitions runs from one partition's output register through its output part, the channel and the
next partition's input part to a register. Two parts, up to 0.5 ns for the 30 um channel wire and the clock skew
between the copies, and the setup uncertainty must fit one period. With an external delay d on each side, each part
has T - 0.2 - d, so d must be at least (T - 0.2 + 0.5) / 2. The constraints compute it from the grade's functional
period and round it up to 10 ps, so that two parts always fit.

Top ports
~~~~~~~~~

The top's port budgets are the chip's share of each path, and they are the same at both grades, so the block's own
share of every ``clk`` port path shrinks by the full 0.606 ns. A beam output, for example, keeps 3.360 ns of the
6.060 ns period after its output delay of 2.7 ns, and 3.160 ns after the uncertainty. Because the budgets count from
the mean clock arrival at the registers, a ``clk`` port path with less than about 0.65 ns of setup slack in the 150 MHz
sign-off fails at 165 MHz. Read the port paths of the 150 MHz sign-off first, and fix those under 0.65 ns at their
cause, such as a register placed far from its pin or a missing repeater. The AXI4-Lite port paths lose 1.212 ns, twice
as much, out of the larger share that ``axi_aclk`` leaves them.

SRAM clock leads
~~~~~~~~~~~~~~~~

The read data of every SRAM is registered at its pins, and the SRAM's clock leads its capture register's (*Clock
trees*). At the slow corner with the late derate, an SRAM read takes about 5.2 ns to 5.5 ns from the clock to the data
(an estimate, from the SRAM's timing model). Without a lead, the slowest read leaves its capture register about
0.85 ns of setup slack at 150 MHz and about 0.25 ns at 165 MHz, after the uncertainty and the register's setup time, and
a lead adds its own length to that slack. The read path therefore needs no lead at 150 MHz. At 165 MHz it meets
without one, but by less than the 0.3 ns of setup slack to which the partition's layout repairs (``setup_margin``), so
it needs a lead of at least about 0.05 ns there.

The flow sets the same leads at both grades, in ``flow/settings.tcl``, and the limits do not change with the grade:

.. list-table:: SRAM clock leads, both grades (ns)
   :header-rows: 1

   * - SRAMs
     - Flow setting, slow
     - Window of the clock tree stage
     - Flat limit
     - Slowest read's slack at 165 MHz, slow (estimate)
   * - The partition's echo FIFO SRAMs, against their copy's registers
     - 0.5 (``sram_clock_offset``), within 0.1 (``sram_clock_window``)
     - not gated
     - above 0 and at most 0.6 at slow, above 0 at fast
     - about 0.65 to 0.85
   * - The top's table SRAMs, against the top's ``clk`` registers
     - 0.40 (``top_sram_clock_offset``), within 0.1
     - 0.20 to 0.55 at slow, 0.10 to 0.55 at fast
     - above 0 and at most 0.6 at slow, above 0 at fast
     - about 0.55 to 0.75

At the fast corner the whole tree is faster and the lead shrinks with it, while the read is much faster than at slow,
so only a lead at or below 0 fails there at either grade. The leads measured on the release 1.4 layouts, which were
closed at 150 MHz, are in *Latest results*. No check has yet measured the leads of the layouts closed at 165 MHz.

Running the checks
------------------

The flat checks read each level's last layout stage (route or final where it exists, otherwise the clock tree or the
placement). ``scripts/flat_export.tcl`` writes a level's netlist and parasitics into ``build/sta/LEVEL/``. It extracts
them from routed metal, or estimates them from the placement before routing, and records which in ``source.txt``.
Every figure from estimated parasitics is reported with the note *placement estimate*.

.. code-block:: sh

   make flat-inputs     # netlist and parasitics of both levels
   make flat-timing     # func and shift at the slow and the fast corner, at 150 and 165 MHz
   make clock-skew      # register skew and SRAM leads at both corners, at 150 and 165 MHz

Both speed grades time the same netlists and parasitics, with the constraints at the grade's periods. The reports and
logs of 150 MHz go to ``build/sta``, those of 165 MHz to ``build/sta/165``, and every PASS or FAIL line names its
grade. The limits are the same at both grades.

Each script runs in the placer's timing engine, as the ``timing_run`` variable of ``tools/flow.mk`` gives it, one corner
in each session. To run one session by hand, set ``MODE`` (``func`` or ``shift``), ``CORNER`` (``slow`` or ``fast``)
and ``RXBF_GRADE`` (150, the default, or 165) in the environment. ``FLAT_DIR`` moves the inputs,
``FLAT_REPORT_DIR`` the reports, and ``FLAT_PARTITION_SPEF`` and ``FLAT_TOP_SPEF`` replace one parasitics file.

``scripts/flat_timing.tcl`` links the top's netlist with the partition's netlist as a module, reads the partition's
parasitics once for each copy (``read_spef -path u_partK``) and the top's parasitics, and reads the top's constraints
for the mode twice, the second time with the trees propagated so that the port budgets count from the flat mean
arrival. It prints one line for each item, PASS or FAIL with its figure:

* the inputs, the constraint lookups and the parasitics on every net with a load (constant nets are left out),
* setup and hold over the whole block, as WNS (the worst slack, positive where every path meets), TNS and the number
  of failing endpoints, with the worst path of each path group,
* the worst setup and hold path into and out of each partition copy, and the worst ``clk`` path where that one belongs
  to another group,
* the ``clk`` to ``axi_aclk`` skew over every register pair.

The worst paths in full go to ``build/sta/flat_timing_MODE_CORNER.rpt`` (``build/sta/165/`` at 165 MHz).
``scripts/clock_skew.tcl`` prints the register skew with its earliest and latest register, the spread of each copy, and
the lead of every SRAM. Both exit with 1 when an item fails and with 2 when an input can't be read.

The bad-input cases run each check on a broken input and pass only if the expected item fails, at each grade that
the check runs at:

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Expected line
   * - ``tests/cases/flat_timing/expect_fail.sh``
     - The partition's parasitics cut after their first net
     - ``FAIL  150 MHz  parasitics on loaded nets`` and the same at 165 MHz
   * - ``tests/cases/clock_skew/expect_fail.sh``
     - The top's clock wire to ``u_part2`` with 2000 times its resistance
     - ``FAIL  150 MHz  register skew`` and the same at 165 MHz
   * - ``tests/cases/cts_gate/expect_fail.sh``
     - The top's clock tree stage with the table SRAMs hung 1.5 ns ahead
     - ``FAIL  ... clock lead at slow`` for each SRAM hung beyond the window
   * - ``tests/cases/timer_correlation/expect_fail.sh``
     - A sign-off endpoint table with one slack changed, one line spoiled, cut short or missing, and a run of another
       DEF, at each grade; and the 165 MHz flow against the 150 MHz sign-off run
     - ``FAIL  timer correlation 150 MHz ...`` or ``165 MHz ...`` for each
   * - ``tests/cases/clock_trial/expect_fail.sh``
     - A trial whose skew moved by 0.25 ns and whose global route overflowed by 86 gcells, and a figure that can't be
       read
     - ``FAIL  hierarchy_skew/slow moved ...``, ``FAIL  global route on the trial view ...`` and a stop on the
       unparsed line

Run them with ``make check-flat-timing``, ``make check-clock-skew``, ``make check-cts-gate``,
``make check-timer-correlation`` and ``make check-clock-trial``. The flat scripts scale the extracted capacitance to the session's corner (1.12 at
slow, 0.88 at fast), as the sign-off does.

Latest results
--------------

The figures below come from flat timing and clock skew on the release 1.4 layouts (flow of commit 4413a36), which were
closed at 150 MHz, and the runs timed them at 150 MHz. The runs read the final databases of both levels, with
parasitics extracted from the routed wires and scaled to each corner.

.. list-table:: Flat timing on the release 1.4 layouts, flow of commit 4413a36 (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Worst into a copy, setup / hold
     - Worst out of a copy, setup / hold
     - ``clk`` to ``axi_aclk``
   * - func, slow
     - 0.383
     - 0
     - 0.312
     - 0
     - 0.830 / 0.658
     - 1.074 / 0.985
     - -0.052
   * - func, fast
     - 2.543
     - 0
     - 0.105
     - 0
     - 2.779 / 0.197
     - 2.922 / 0.379
     - -0.031
   * - shift, slow
     - 8.354
     - 0
     - 0.312
     - 0
     - 34.196 / 0.658
     - 34.408 / 0.985
     - -0.052
   * - shift, fast
     - 9.247
     - 0
     - 0.105
     - 0
     - 36.113 / 0.197
     - 36.256 / 0.379
     - -0.031

Every item passes. The worst setup path of ``func`` at the slow corner lies inside the partition, from
``lane[0].datapath.tap_select[0]`` to ``lane[0].datapath.product0[20]``, with the same 0.383 ns in all four copies. The
flat timing reads it 0.103 ns worse than the partition's sign-off (+0.486 ns). The runs behind these tables did not
include the timer correlation (*Timer correlation*), so the difference has not been traced on these layouts. The five
worst setup paths at slow all lie in the partitions (0.383 to 0.396 ns), so every path of the top's own has more than
0.396 ns, against +0.714 ns at the top's sign-off. The worst setup path into a copy is the release of the core reset
into ``u_part0`` (0.830 ns), and the worst ``clk`` path into a copy is a scan input (1.761 ns into ``u_part1``).

The worst hold path at both corners is the write data of echo FIFO 1 into its SRAM (``fifo[1].echo_fifo.write_word[6]``
to ``A_DIN[6]``), alike in all four copies, with 0.105 ns at fast against +0.100 ns at the partition's sign-off. The
five worst hold paths at fast all lie in the partitions (0.105 to 0.110 ns), and the worst of the other clocks is
``s_axi_wdata[22]`` into ``u_axi_slave`` (0.118 ns, ``axi_aclk``), against +0.117 ns at the top's sign-off. The ``clk``
and ``axi_aclk`` pairs are worst at ``u_axi_slave.core_address[5]`` to ``u_regs.address[5]`` at slow and
``u_axi_slave.core_write_data[6]`` to ``u_regs.write_data[6]`` at fast.

The figures of both tables are taken from the console lines of each session. The run behind them had ``make
check-flat-timing`` write its bad-input case's paths over ``build/sta/flat_timing_func_slow.rpt``. The case now writes
its report into ``build/sta/cases``.

The ``scan_en`` path into each copy is bounded in two halves: each partition bounds its own half of the period, from its
pin to its flops, the top's layout stages hold the other half to the partitions' pins, and the flat timing judges the
whole from the port. Through the partition's view alone the whole read 1.7 ns too well, and before the top held its half
the flat timing found a path to ``u_part3`` 0.037 ns over the bound. On the release 1.4 layouts the worst ``scan_en``
path is one of the top's own (``u_sequencer.delay1_data[20]``, 1.432 ns at slow).

.. list-table:: Clock skew on the release 1.4 layouts, flow of commit 4413a36 (ns)
   :header-rows: 1

   * - Corner
     - Register skew
     - Top's ``clk`` registers, mean
     - Partition copies, mean
     - SRAM lead
   * - slow
     - 0.294
     - 2.556
     - 2.502 to 2.511
     - 0.432 to 0.561
   * - fast
     - 0.115
     - 1.112
     - 1.088 to 1.097
     - 0.193 to 0.257

The skew covers 19,697 registers. At the slow corner the earliest register is the spare flip-flop
``u_part0/spare_26_sdfrbpq_1_0`` (2.401 ns) and the latest is ``u_part2/tap_history.channel[10].tap0[8]`` (2.696 ns).
The partitions' echo FIFO SRAMs lead their copy's registers by 0.508 to 0.561 ns at slow and the table SRAMs lead the
top's by 0.432 to 0.517 ns, so the largest lead is 0.039 ns inside its limit of 0.6 ns. Both bad-input cases failed as
expected (``make check-flat-timing check-clock-skew``): the cut parasitics left 117,544 drivers without parasitics, and
the slowed clock wire to ``u_part2`` gave 2.859 ns of skew. Neither check has run at a typical corner. On the release
1.0 layouts the skew was 0.611 ns at slow, with the top's registers at a mean of 4.736 ns.
