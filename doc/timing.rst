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

Run them with ``make check-flat-timing`` and ``make check-clock-skew``.

Latest results
--------------

The figures below come from run 2026-12-23-both-route-7c9e3ff: the final databases of both levels, with parasitics
extracted from the routed wires, built by the flow of commit 7c9e3ff.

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
     - 0.303
     - 0
     - 0.322
     - 0
     - 0.520 / 0.423
     - 1.302 / 0.755
     - 0.120
   * - func, fast
     - 2.633
     - 0
     - 0.120
     - 0
     - 2.659 / 0.148
     - 2.746 / 0.300
     - -0.030
   * - shift, slow
     - 8.121
     - 0
     - 0.322
     - 0
     - 34.627 / 0.423
     - 34.636 / 0.756
     - -0.108
   * - shift, fast
     - 9.131
     - 0
     - 0.120
     - 0
     - 35.993 / 0.148
     - 36.080 / 0.300
     - -0.030

Every item passes. The worst setup path at the slow corner lies inside a partition (0.303 ns, as the partition's own
final report gives). The worst path into a copy in ``func`` is the bounded ``scan_en`` path into partition 0, from the
top's port to ``u_part0/fifo[2].echo_fifo.write_word[40]`` (0.520 ns to spare). Neither level sees this path whole:
each partition bounds its own half of the period, from its pin to its flops, and the top bounds the whole from its
port, against a timing view whose setup at the pin already has the partition's clock insertion taken off. The run on
commit e678fce let each level take the whole period and missed by 0.124 ns into partition 2.

.. list-table:: Clock skew (ns)
   :header-rows: 1

   * - Corner
     - Register skew
     - Top's ``clk`` registers, mean
     - Partition copies, mean
     - SRAM lead
   * - slow
     - 0.455
     - 3.545
     - 3.362 to 3.505
     - 0.340 to 0.537
   * - fast
     - 0.143
     - 1.559
     - 1.490 to 1.562
     - 0.188 to 0.216

At the slow corner the earliest register is ``u_part3/fifo[3].echo_fifo.newest_tap[27]`` (3.313 ns) and the latest is
``u_sequencer.delay0_read[10]`` (3.767 ns). The ``axi_aclk`` tree took nine delay cells at its port, and ends 0.030 ns
after the middle of the 60 ``clk`` registers that it exchanges data with, by the clock-tree stage's estimate. On the
databases of the commits between b37bb14 and 24540c0 the worst ``clk`` to ``axi_aclk`` pair reached -0.389 and then
-0.301 ns, and an SRAM lead 0.656 ns; the top's tree has changed with each of those flow changes, and no single one of
these figures is stable from run to run. Both bad-input cases failed as expected on the databases of commit b37bb14:
the cut parasitics left 127,771 loaded drivers without wires, and the slowed clock wire into ``u_part2`` raised the
register skew to 0.896 ns. Neither check has run at a typical corner.

