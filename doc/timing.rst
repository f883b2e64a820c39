Proustite-RXBF timing
=====================

Proustite-RXBF is timed on two levels. The partition ``rxbf_partition`` is closed on its own against port budgets, and
the top ``rxbf_top`` is closed with the partition as a hardened block. Because the four partition copies only meet each
other and the top through those budgets, you also time the whole block flat, with every copy's own cells and wires, and
measure the clock skew across the hierarchy. This guide describes the constraints of both levels, the flat checks and
their latest results.

Modes and clocks
----------------

Each level has one constraint file for each mode, which sets the periods and sources the level's common file.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Levels
   * - ``clk``
     - 6.666 ns
     - 40 ns
     - top and partition
   * - ``axi_aclk``
     - 13.332 ns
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
     - Each reset asserts asynchronously and is released through a synchronizer on its own clock.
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
move when the tree grows. Every minimum delay is 0, so each level keeps its own hold margin.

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
     - 3.5
     -
   * - ``chan_out_*``, ``sum_out_*``, ``status_*``, ``scan_out*``
     -
     - 3.5

All partition ports are on ``clk``, and each one meets a register of the neighbour or of the top. A path between two
partitions is therefore one partition's output part, the channel and the next partition's input part. With 3.5 ns of
external delay, each part has 6.666 - 0.2 - 3.5 = 2.97 ns. Two parts and 0.5 ns for the channel wire and the clock
skew between the copies come to 6.44 ns, which fits the 6.47 ns that the period leaves after the uncertainty. The flat
timing below checks that this split holds on the real layout.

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
whole tree is faster and the lead shrinks with it, so only a lead at or below 0 fails there. Clock gates are not
counted as leaves, because the registers behind them are. Each arrival is the mean of the early and the late arrival,
so the derates do not count as skew.

Clock windows
~~~~~~~~~~~~~

The top's clock tree stage clocks the four table SRAMs early and delays the ``axi_aclk`` tree, and then checks the
result at the slow and the fast corner as the stage times it (placement parasitics, propagated clocks). Routing,
extraction and the later repairs still move every one of these figures, so the stage holds each one inside a window
that is narrower than the flat limit, and stops (make stops with it) when one leaves its window. The stage prints one
PASS or FAIL line for each item and adds it to ``cts_checks.rpt`` as ``window/NAME VALUE:LOW:HIGH``, and
``scripts/flow_gate.py`` judges those lines whatever the last stage reached.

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
     - ``axi_aclk`` mean within 0.025 ns of the middle of its 93 ``clk`` registers at slow, at the tree stage and
       again on the global routes
     - -0.20 to 0.20 ns
     - -0.3 to 0.3 ns
   * - Core register skew
     - each tree built to a skew of 0.15 ns
     - 0.30 ns over the top's ``clk`` registers
     - 0.7 ns over every register, flat

The windows leave room for what later stages moved. On the signed-off layouts of run 2026-12-23-both-route-7c9e3ff the
table SRAM leads fell by up to 0.161 ns at slow from the tree stage to the final layout, and rose by at most 0.012 ns,
so the lower edge lies 0.20 ns above zero and the upper 0.05 ns below the limit. The skew window of 0.30 ns leaves
0.40 ns for routing and for the partition copies, which added up to 0.366 ns and 0.043 ns there.

Two changes of this flow moved the figures after the tree stage more than that run showed. The extraction now takes the
technology LEF's via resistances and each corner's capacitance (see *Timer correlation*), and on it the routed ``clk``
tree came out 0.35 ns later at slow than its placement estimate, while the ``axi_aclk`` delay cells moved by 0.1 ns. The
route stage therefore balances ``axi_aclk`` again on the global routes, with the same aim, before the repairs there, and
three delay cells went in. The clock tree stage's pair window still catches a tree that is balanced wrongly, but it no
longer bounds the final pairs, which the route stage and the flat check judge. The SRAM hanging also moved to the mean
of the top's own registers, the set that the flat check uses, and its aim came down from 0.5 to 0.40 ns because the
repairs after the hanging added up to 0.08 ns and routing up to 0.12 ns.

.. list-table:: Clock figures of the flow of this commit at the tree stage and flat on the final layout (ns)
   :header-rows: 1

   * - Figure
     - Tree stage, slow
     - Tree stage, fast
     - Final, flat, slow
     - Final, flat, fast
   * - Table SRAM leads
     - 0.401 to 0.466
     - 0.156 to 0.220
     - 0.378 to 0.498
     - 0.159 to 0.229
   * - Worst ``clk`` to ``axi_aclk`` pair
     - -0.055
     - -0.049
     - -0.197
     - 0.033
   * - Register skew
     - 0.158 (top only)
     - 0.105 (top only)
     - 0.516
     - 0.207

The ECO stage measures the same items again on the extracted routes and stops when one leaves its flat limit (a
lead above 0 and at most 0.6 ns, a pair within 0.3 ns, the top's own register skew within 0.7 ns), so that a flow change
that breaks them stops the layout where CI runs it, not only the flat checks of ``make signoff``. On run
2026-12-23-both-route-365a25d the route stage, which then held the repair, gave the same leads and pairs as the flat
checks, and 0.503 ns of skew over the top's own registers at slow. On run 2026-12-24-eco-stage-4103ec5 the ECO stage
gave leads of 0.320 to 0.458 ns at slow and 0.124 to 0.213 ns at fast, pairs of 0.121 and 0.054 ns, and 0.611 and
0.237 ns of skew, and the flat checks the same pairs and skew. The flow gate reads these lines as ``rxbf_top eco ...``.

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
worst hold endpoints of each level, mode and corner with the sign-off's reports of the same layouts, and fails beyond
2% of the clock period (0.133 ns for ``clk``). On output ports whose delay counts from a reference register, the flow
reads about a tenth of that register's clock latency worse than the sign-off, and these ports lie outside 2% but not
among the worst 20.

Running the checks
------------------

The flat checks read each level's last layout stage (route or final where it exists, otherwise the clock tree or the
placement). ``scripts/flat_export.tcl`` writes a level's netlist and parasitics into ``build/sta/LEVEL/``. It extracts
them from routed metal, or estimates them from the placement before routing, and records which in ``source.txt``.
Every figure from estimated parasitics is reported with the note *placement estimate*.

.. code-block:: sh

   make flat-inputs     # netlist and parasitics of both levels
   make flat-timing     # func and shift at the slow and the fast corner
   make clock-skew      # register skew and SRAM leads at both corners

Each script runs in the placer's timing engine, as the ``timing_run`` variable of ``tools/flow.mk`` gives it, one corner
in each session. To run one session by hand, set ``MODE`` (``func`` or ``shift``) and ``CORNER`` (``slow`` or ``fast``)
in the environment. ``FLAT_DIR`` moves the inputs, and ``FLAT_PARTITION_SPEF`` and ``FLAT_TOP_SPEF`` replace one
parasitics file.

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

The worst paths in full go to ``build/sta/flat_timing_MODE_CORNER.rpt``. ``scripts/clock_skew.tcl`` prints the register
skew with its earliest and latest register, the spread of each copy, and the lead of every SRAM. Both exit with 1 when
an item fails and with 2 when an input can't be read.

The bad-input cases run each check on a broken input and pass only if the expected item fails:

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Expected line
   * - ``tests/cases/flat_timing/expect_fail.sh``
     - The partition's parasitics cut after their first net
     - ``FAIL  parasitics on loaded nets``
   * - ``tests/cases/clock_skew/expect_fail.sh``
     - The top's clock wire to ``u_part2`` with 2000 times its resistance
     - ``FAIL  register skew``
   * - ``tests/cases/cts_gate/expect_fail.sh``
     - The top's clock tree stage with the table SRAMs hung 1.5 ns ahead
     - ``FAIL  ... clock lead at slow`` for each SRAM hung beyond the window
   * - ``tests/cases/timer_correlation/expect_fail.sh``
     - A sign-off endpoint table with one slack changed, one line spoiled, cut short or missing, and a run of another DEF
     - ``FAIL  timer correlation ...`` for each

Run them with ``make check-flat-timing``, ``make check-clock-skew``, ``make check-cts-gate`` and
``make check-timer-correlation``. The flat scripts scale the extracted capacitance to the session's corner (1.12 at
slow, 0.88 at fast), as the sign-off does.

Latest results
--------------

The figures below come from run 2026-12-23-both-route-365a25d: the final databases of both levels, with parasitics
extracted from the routed wires and scaled to each corner, built by the flow of commit 365a25d.

.. list-table:: Flat timing (ns)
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
     - 0.203
     - 0
     - 0.201
     - 0
     - 0.928 / 0.479
     - 1.124 / 0.943
     - -0.197
   * - func, fast
     - 2.446
     - 0
     - 0.089
     - 0
     - 2.735 / 0.146
     - 2.819 / 0.283
     - 0.033
   * - shift, slow
     - 8.436
     - 0
     - 0.201
     - 0
     - 34.812 / 0.479
     - 34.458 / 0.943
     - -0.197
   * - shift, fast
     - 9.250
     - 0
     - 0.089
     - 0
     - 36.069 / 0.146
     - 36.154 / 0.283
     - 0.033

Every item passes. The worst setup path at the slow corner lies inside a partition. The flat timing reads it 0.14 ns
worse than the partition's sign-off (0.342 ns), because its extraction reads more capacitance on small nets than the
sign-off's (*Timer correlation*). The ``scan_en`` path into each copy is bounded in two halves: each partition bounds
its own half of the period, from its pin to its flops, and the top bounds the whole from its port, against a timing
view whose setup at the pin already has the partition's clock insertion taken off.

.. list-table:: Clock skew (ns)
   :header-rows: 1

   * - Corner
     - Register skew
     - Top's ``clk`` registers, mean
     - Partition copies, mean
     - SRAM lead
   * - slow
     - 0.516
     - 4.310
     - 4.091 to 4.212
     - 0.378 to 0.560
   * - fast
     - 0.207
     - 1.851
     - 1.757 to 1.812
     - 0.159 to 0.229

At the slow corner the earliest register is ``u_part1/coef_load.weight[3].quad[34]`` (4.022 ns) and the latest is
``u_aligner.chan_mark[2]`` (4.538 ns). The ``axi_aclk`` tree took 14 delay cells at its port in the clock tree stage
and three more on the global routes. Both bad-input cases failed as expected (``make check-flat-timing
check-clock-skew``). Neither check has run at a typical corner.

The top's ``clk`` tree is 0.77 ns longer than on the layouts of commit 7c9e3ff (mean 4.310 against 3.545 ns at slow). At
the clock tree stage, before any extraction, it was already 0.54 ns longer (4.06 against 3.52 ns), and the ``tck`` tree,
whose registers did not change, 0.08 ns longer. A trial of the tree stage alone traced most of it to the partition's new
timing view, whose ``clk`` pin capacitance fell from 32 to 11 fF and whose insertion delay rose by 0.05 ns. On the old
placement the new view alone made the builder's tree 1.1 ns longer (latency 2.96 to 4.65 ns against 1.84 to 3.55 ns),
and the new placement with the old view 0.2 ns longer. Why the builder answers the view so strongly was not traced
further. The corner capacitance and via resistance that the extraction now takes add the rest. The latency itself is not
a target, and the hold slack and the pairs leave room for it.
