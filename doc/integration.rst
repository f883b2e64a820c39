Proustite-RXBF integration
==========================

Proustite-RXBF reaches your chip as one hard block, ``rxbf_top``, in IHP SG13G2. It holds four copies of the hardened
partition ``rxbf_partition``, the four table SRAMs and the top's own logic, and runs from one 1.2 V supply (``VDD`` and
``VSS``). This guide gives what you need to place the block, feed it, clock it, time its ports, test it and read its
views, and how a functional change is taken once it is frozen. Its ports and registers are described in
*Proustite-RXBF interface*.

Layout, timing and drop figures come from the sign-off runs 2026-12-25-top-signoff-1.4 and
2026-12-25-partition-signoff-1.4 (both SIGNOFF PASS) on the release 1.4 layouts, built by the flow of commit 4413a36,
and from ``make flat-timing``, ``make clock-skew``, ``make tap-currents``, ``make hierarchy-drop`` and
``make clock-report`` on the same layouts. The partition's final DEF is byte for byte that of release 1.3. *Changes
against release 1.3* lists what differs for you from the last release. Power, currents and static drop rest on the typical corner alone and
are marked as estimates.

Outline and pins
----------------

The die is 4581.60 x 1527.12 um (6.997 mm2) with its origin (0, 0) at the lower left corner, and the core lies 7.68 um
in from the west and east edges and 7.56 um from the north and south edges. The block was signed off unturned (R0), and
the sides below are those of R0.

Every signal pin is a rectangle 0.20 um wide that reaches 0.72 um into the die from its edge. Pins lie on the routing
tracks (0.42 um apart across the rows, 0.48 um along them), at least two tracks apart on their own layer, and are
gathered by interface rather than spread evenly. The counts and pitches below are read from the ``PINS`` section of
``build/layout/rxbf_top/final.def``.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Span (um)
     - Least pitch (um)
     - Ports
   * - West
     - Metal3
     - 226
     - y = 655.62 to 1390.62
     - 0.84
     - ``adc_data``, ``adc_valid``, ``adc_line_start``
   * - East
     - Metal3
     - 25
     - y = 318.78 to 424.62
     - 0.84
     - ``beam_data``, ``beam_valid``
   * - North
     - Metal2
     - 115
     - x = 23.52 to 4558.56
     - 0.96
     - all others: clocks, resets, AXI4-Lite, JTAG, test and scan, ``irq``
   * - North
     - Metal4
     - 59
     - x = 23.52 to 4558.56
     - 0.96
     - as above; a Metal4 pin may share its x with a Metal2 pin

The south edge has no pins. On the north edge ``clk`` enters at x = 2291.04 um, ``axi_aclk`` at 2465.76 um and ``tck``
at 2599.20 um. Most AXI4-Lite pins gather between x = 2380 and 2560 um, while ``scan_in``, ``scan_out`` and some
address bits spread over the whole edge. The supply pins are the taps of *Power taps*.

Routing over the block
----------------------

The block uses every layer up to TopMetal1 for signals and supplies over its whole outline, and TopMetal2 for supply
straps only (the top's sign-off routing limits and the flow's ``top_signal_layers``). Your chip must place no wire, via
or fill of its own inside the outline, except the TopMetal2 connections that feed the taps.

.. list-table:: Layers inside the outline, signal wire from run 2026-12-25-top-signoff-1.4
   :header-rows: 1

   * - Layer
     - Signals
     - Supplies
   * - Metal1
     - cell wiring
     - rails of 0.44 um on every row
   * - Metal2, Metal3, Metal4
     - 125.3, 485.0 and 151.6 mm
     - the SRAMs' supply pins on Metal4
   * - Metal5
     - 633.3 mm, mostly in the north strip and in the band over each partition's SRAM 0
     - straps of 2.0 um at a 12.0 um pitch over every SRAM
   * - TopMetal1
     - 28.0 mm
     - north-south straps of 4.0 um at a 74.40 um pitch, centred at x = 22.62 + 74.40 k um (``VDD``) and
       59.82 + 74.40 k um (``VSS``), and each partition's own 6.0 um straps between them
   * - TopMetal2
     - none
     - east-west straps of 10.0 um, centred at y = 22.56 + 60 k um (``VDD``, x = 20.62 to 4563.02 um) and
       y = 52.56 + 60 k um (``VSS``, x = 57.82 to 4525.82 um), k = 0 to 24: a strap every 30 um, 20 um apart

Power taps
----------

Each rail is fed at six taps, which are the block's supply pins: squares of 10 x 10 um on TopMetal2, on the northmost
and the southmost strap of the rail, at 1/6, 1/2 and 5/6 of the die width. The sign-off takes them as ideal sources and
solves the static drop of each rail at the power of the testbench's workload, the design's power virus, which is
144.73 mW for the whole block (an estimate, from the typical corner without glitches). Because the static drop is
linear in the load, the currents and the drop at 1.25 times the workload are exactly 1.25 times those at the workload.

.. table:: Current of each tap, run 2026-12-25-top-signoff-1.4 (estimate)

   ====  ==========  ==================  ==================  =============  ===============  ======
   Rail  Tap         x (um)              y (um)              Workload (mA)  1.25 times (mA)  Share
   ====  ==========  ==================  ==================  =============  ===============  ======
   VDD   north, 1/6  758.60 to 768.60    1457.56 to 1467.56  18.73          23.42            15.5%
   VDD   north, 1/2  2285.80 to 2295.80  1457.56 to 1467.56  17.68          22.10            14.7%
   VDD   north, 5/6  3813.00 to 3823.00  1457.56 to 1467.56  17.06          21.33            14.1%
   VDD   south, 1/6  758.60 to 768.60    17.56 to 27.56      22.95          28.69            19.0%
   VDD   south, 1/2  2285.80 to 2295.80  17.56 to 27.56      22.23          27.79            18.4%
   VDD   south, 5/6  3813.00 to 3823.00  17.56 to 27.56      21.95          27.43            18.2%
   VDD   all 6                                               120.61         150.76           100.0%
   VSS   north, 1/6  758.60 to 768.60    1487.56 to 1497.56  17.36          21.70            14.4%
   VSS   north, 1/2  2285.80 to 2295.80  1487.56 to 1497.56  17.57          21.97            14.6%
   VSS   north, 5/6  3813.00 to 3823.00  1487.56 to 1497.56  16.24          20.31            13.5%
   VSS   south, 1/6  758.60 to 768.60    47.56 to 57.56      23.15          28.94            19.2%
   VSS   south, 1/2  2285.80 to 2295.80  47.56 to 57.56      23.55          29.44            19.5%
   VSS   south, 5/6  3813.00 to 3823.00  47.56 to 57.56      22.72          28.40            18.8%
   VSS   all 6                                               120.60         150.75           100.0%
   ====  ==========  ==================  ==================  =============  ===============  ======

The table is the output of ``python3 scripts/tap_currents.py build/signoff/rxbf_top --rst``. The script matches each
pin box of the DEF that the run read to the nodes of the solved grid, adds the current of every segment that leaves the
tap, and checks that the six taps carry the rail's whole current (120.60 mA, the workload's power over 1.2 V). It fails
when a file, a column or a tap is missing or when the taps fall short of the rail's current, and
``tests/cases/tap_currents/expect_fail.sh`` shows it failing on each of these.

The northmost strap is ``VSS`` and the southmost ``VDD``, so the ``VSS`` taps of the north strap and the ``VDD``
taps of the south strap face their edge directly. The ``VDD`` taps of the north strap and the ``VSS`` taps of the south
strap lie behind a strap of the other rail, and TopMetal2 is the top metal, so your feed reaches them along the free
20 um channel beside their strap, from the west or east edge. The read-back of the abstract found a free TopMetal2 path
at least 2 um wide from each of the twelve taps to the edge (run 2026-12-24-handoff-readback). The abstract leaves
TopMetal2's spacing (2 um) free at both ends of each tap, where the strap of the same rail goes on, so that a feed on
the tap stays clear of the obstruction. Metal of your feed that reaches into that room touches its own rail. In a
chip route trial the flow's router reached each of the twelve taps on TopMetal2 along these channels, from the west
edge for the taps at 1/6 and 1/2 and from the east edge for those at 5/6, with no router violation (run
2026-12-24-abstract-routing). The sign-off solved the
block with ideal sources at the six taps of each rail. The resistance of your feed, in those channels too, is part of
your chip's own drop, and a feed at other points than the taps (the ends of the straps, say) needs the block's drop
solved again with those points as its sources.

Drop budget
~~~~~~~~~~~

A rail may drop 2% of the supply (24 mV) at 1.25 times the peak power, counted from the taps. Your chip's own grid,
package and supply, up to the taps, come on top of these 2%. The top takes 1.4% and the partition 0.6%, and each
level's sign-off limits judge the drop at the workload's own power, that is the share divided by 1.25.

.. list-table:: Drop of each level, runs 2026-12-25-top-signoff-1.4 and 2026-12-25-partition-signoff-1.4 (estimate)
   :header-rows: 1

   * - Level
     - Share at 1.25 times
     - Limit at the workload (``ir_drop_pct``)
     - At the workload, ``VDD`` / ``VSS``
   * - Top, from the taps to its cells and the partitions' pins
     - 1.4%
     - 1.12%
     - 6.534 / 5.221 mV (0.545% / 0.435%)
   * - Partition, from its pins to its cells
     - 0.6%
     - 0.48%
     - 0.635 / 0.628 mV (0.053% / 0.052%)

A partition cell sees the top's drop to its partition plus the partition's own. ``make hierarchy-drop`` adds the top's
worst drop to the partition's worst, which bounds any cell of any partition, and judges the sum at 1.25 times against
2%. On these runs it gives 8.96 mV (0.746%) on ``VDD`` and 7.31 mV (0.609%) on ``VSS``, both PASS. At the node where
the top's solver joins ``u_part0``, the partitions' worst, the top drops 3.70 and 3.73 mV at the workload.

Clocks
------

.. table:: Insertion delay, mean of the early and late arrival at the registers after the edge at the pin (ns)

   ============  ===================  ==============  ==============  ==============================================
   Clock         Registers            Slow            Fast            Run
   ============  ===================  ==============  ==============  ==============================================
   ``clk``       the top's own 1,457  2.535           1.105           run 2026-12-25-top-signoff-1.4
   ``clk``       all 19,697, flat     2.401 to 2.696  1.054 to 1.168  ``make clock-skew``, layouts of commit 4413a36
   ``axi_aclk``  the top's own 92     2.536           1.097           run 2026-12-25-top-signoff-1.4
   ``tck``       the top's own 146    0.406           0.187           run 2026-12-25-top-signoff-1.4
   ============  ===================  ==============  ==============  ==============================================

``clk`` runs at 150 MHz, ``axi_aclk`` at 75 MHz and ``tck`` at up to 20 MHz. Flat, the means of the four partition
copies lie at 2.502 to 2.511 ns at slow and 1.088 to 1.097 ns at fast. The sign-off gives the top's
``clock_latency_ns`` as 2.536 ns (the ``axi_aclk`` mean, 0.001 ns above that of ``clk``) and its ``clock_skew_ns`` as
0.169 ns, and the flat register skew is 0.294 ns at slow and 0.115 ns at fast, against a limit of 0.7 ns. Inside the
block the partitions hang on a spine of their own and the top's registers are delayed to meet them (*Proustite-RXBF
timing*, section *How the top's tree is built*), so the insertion no longer grows with the partition's view. Through
that view ``make clock-report`` puts the latest ``clk`` register 0.036 ns at slow and 0.017 ns at fast above its floor,
the partition pin's arrival plus the view's longest clock path. Release 1.0 had 4.83 ns of insertion and 0.611 ns of
skew at slow. Nothing in your chip depends on the insertion except the latency of the block's outputs, which the timing
views carry. *Speed grade of 165 MHz* gives the clocks of the faster grade.

``clk`` and ``axi_aclk`` must come from one source with their rising edges aligned, and ``tck`` is asynchronous to both.
The block's constraints create both clocks at their pins with no source latency and time the paths between them as
synchronous. Its layout balances the ``axi_aclk`` tree to the ``clk`` registers that it exchanges data with and holds
every such register pair within 0.3 ns (*Proustite-RXBF timing*, sections *Clock trees* and *Clock windows*). A skew
between the two pins widens the pairs of one direction by its full amount, so it must fit in what the layout leaves of
those 0.3 ns, and in the slack of the paths between the two clocks:

.. table:: Room for skew between the ``clk`` and ``axi_aclk`` pins (ns)

   ========================================================  =====  =====  ===========================================
   Figure                                                    Slow   Fast   Run
   ========================================================  =====  =====  ===========================================
   Worst of the 246 register pairs                           0.052  0.031  ``make flat-timing``, layouts of commit
                                                                           4413a36
   Room left of 0.3 ns, either way                           0.248  0.269
   Hold slack, ``clk`` to ``axi_aclk``, bounds a late one    0.608  0.191  run 2026-12-25-top-signoff-1.4, endpoint
                                                                           table of ``func``
   Hold slack, ``axi_aclk`` to ``clk``, bounds an early one  0.689  0.248  same
   ========================================================  =====  =====  ===========================================

You must therefore deliver the rising edges of ``clk`` and ``axi_aclk`` to the block's pins within 0.15 ns of each
other, at every corner and in both modes (0.191 ns for a late ``axi_aclk`` and 0.248 ns for an early one, rounded down
to the figure of release 1.0, which stands).
The hold slacks are those of endpoints whose worst path crosses between the clocks, so a crossing path to an endpoint
whose worst path is another one is not counted (the top's worst hold slack at fast is 0.117 ns). ``tck`` has no skew
requirement.

Port budgets
------------

Every port budget is the chip's share of the period, counted from the mean clock arrival at the block's own registers
(*Clocks*), not from the clock pin. An input delay is the time after that arrival by which the input must be stable at
the pin, and an output delay is the time that your chip needs after the pin before the next edge. Every minimum delay
is 0, so each side keeps its own hold margin. The registers behind the ports lie within 0.070 ns (``clk``), 0.005 ns
(``axi_aclk``) and 0.005 ns (``tck``) of their mean at slow (``clocks`` check of run 2026-12-25-top-signoff-1.4), and
the budgets already hold that.

.. list-table:: Port budgets of ``rxbf_top`` in both modes (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``adc_valid``, ``adc_data``, ``adc_line_start``
     - ``clk``
     - 3.0
     -
   * - ``beam_valid``, ``beam_data``, ``irq``
     - ``clk``
     -
     - 2.7
   * - ``s_axi_*``, and ``axi_aresetn`` in ``func``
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
   * - ``scan_in[k]``, ``scan_out[k]``
     - that of chain k (*Scan*)
     - 3.0
     - 2.7

In ``func`` the periods are 6.666 ns (``clk``), 13.332 ns (``axi_aclk``) and 50 ns (``tck``) at 150 MHz (*Speed grade of
165 MHz* gives the faster grade), and in ``shift`` every clock runs at 40 ns. Clock uncertainty is 0.2 ns for setup and
0.05 ns for hold, with derates of 0.95 and 1.05 on cell and net delays. The other inputs are not timed against a clock:

===============  ==========================================================  ================================
Port             ``func``                                                    ``shift``
===============  ==========================================================  ================================
``rst_n``        at most one ``clk`` period from the pin, no hold check      at most 40 ns, no hold check
``trst_n``       at most 50 ns, no hold check                                at most 40 ns, no hold check
``axi_aresetn``  as ``s_axi_*``                                              at most 40 ns, no removal check
``scan_en``      at most one ``clk`` period, no hold check, and static in    held at 1
                 operation
``test_mode``    held at 0                                                   held at 1
===============  ==========================================================  ================================

Every input, clock pins included, is timed as driven by ``sg13g2_buf_4``, and every output with a load of 10 fF. Drive
each input at least as strongly, and keep each output's load, wire included, at or under 10 fF, which calls for a
buffer close to the pin. These figures stand in the top's sign-off limits (``[[timing.port]]``) and in
``constraints/rxbf_top_func.sdc`` and ``constraints/rxbf_top_shift.sdc``, which reference each budget to the register
clock pin nearest the mean arrival (``at_mean_arrival``, a procedure of the sign-off command). The hand-off SDC of each mode names that
register's clock pin outright as each budget's ``-reference_pin``, so your timer needs no such procedure when it times
the block flat with its netlist and SPEF.

.. list-table:: Resets, from *Proustite-RXBF interface*, section *Clocks and resets*
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Minimum length
   * - ``rst_n``
     - asserted asynchronously (on the second or third ``clk`` edge in the aligner, sequencer and register file), released
       through a synchronizer on ``clk``
     - 4 ``clk`` cycles
   * - ``axi_aresetn``
     - clears the slave's outputs at once, acts on the core and is released on ``axi_aclk`` edges
     - 4 ``axi_aclk`` cycles
   * - ``trst_n``
     - asserted asynchronously, released through a synchronizer on ``tck``
     - 4 ``tck`` cycles, or any length while ``tck`` is stopped

Every clock must run while its own reset is asserted.

Speed grade of 165 MHz
----------------------

The block is also rated at 165 MHz, for a 33 MS/s ADC. The grade rates the same design on the same layouts: one set of
final layouts of each level is closed at 165 MHz and signed off twice, at 150 MHz (the product and the sign-off of
record) and at 165 MHz, both against the specification's limits. The outline, pins, pin order and ports are those of
release 1.4, which the sign-off's ``frozen`` check holds, so your chip's floorplan does not change with the grade. The
cycle behaviour at every port is that of release 1.4 at both grades: 5 cycles a beam sample and 34 cycles of latency.
The figures of the current layouts at both grades (release 1.5's partition, the top laid out again for the core
reset of commit a14f0ba) are in the table below. Elsewhere this guide gives release 1.4's figures or earlier
ones, each with its run.

.. list-table:: Layouts of commit a14f0ba at both grades, runs 2026-12-26-partition-signoff-a14f0ba,
   2026-12-26-top-signoff-a14f0ba, 2026-12-26-partition-signoff-a14f0ba-165 and 2026-12-26-top-signoff-a14f0ba-165
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 165 MHz
   * - Setup slack at slow, partition and top
     - +0.739 and +0.826 ns
     - +0.394 and +0.220 ns
   * - Setup slack of the flat block at slow
     - +0.799 ns
     - +0.193 ns
   * - Hold slack at fast, partition and top (the same check at both grades)
     - +0.129 and +0.125 ns
     - +0.129 and +0.125 ns
   * - Workload power of the block, and of a partition (estimates at typical)
     - 146.51 mW, 32.90 mW
     - 161.12 mW, 36.18 mW
   * - Static drop at the workload, partition and top, and across the hierarchy at 1.25 times
     - 0.055%, 0.454%, 0.623%
     - 0.061%, 0.499%, 0.685%

.. list-table:: Clocks of each grade
   :header-rows: 1

   * - Clock
     - 150 MHz grade
     - 165 MHz grade
   * - ``clk``
     - 150 MHz (6.666 ns)
     - 165 MHz (6.060 ns)
   * - ``axi_aclk``
     - 75 MHz (13.332 ns)
     - 82.5 MHz (12.120 ns)
   * - ``tck``
     - up to 20 MHz (50 ns)
     - up to 20 MHz (50 ns)
   * - Scan shift, every clock
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)

At both grades ``axi_aclk`` must come from the same source as ``clk``, at half its frequency and with the rising edges
aligned. The minimum lengths of the resets are counted in cycles of each reset's own clock (*Port budgets*), so
``rst_n`` needs 4 ``clk`` cycles at either grade, 24.24 ns at 165 MHz.

Your chip's share of each port path is the same at both grades, and the block keeps what the shorter period leaves.
*Proustite-RXBF timing*, section *Speed grades*, derives these budgets.

.. list-table:: Port budgets at the block's pins in ``func`` (ns)
   :header-rows: 1

   * - Ports
     - Your chip's budget, both grades
     - Left to the block at 150 MHz
     - Left to the block at 165 MHz
   * - ``adc_valid``, ``adc_data``, ``adc_line_start``
     - input delay 3.0
     - 3.666
     - 3.060
   * - ``beam_valid``, ``beam_data``, ``irq``
     - output delay 2.7
     - 3.966
     - 3.360
   * - ``s_axi_*``, ``axi_aresetn``
     - input and output delay 6.7
     - 6.632
     - 5.420
   * - ``tms``, ``tdi``, ``tdo``
     - 10.0 on ``tck``
     - 15.0
     - 15.0
   * - ``rst_n``, ``scan_en``
     - none, bounded inside the block
     - at most 6.666 from the pin
     - at most 6.060 from the pin
   * - ``trst_n``
     - none, bounded inside the block
     - at most 50 from the pin
     - at most 50 from the pin

The block's figures for the clocked ports are the period less your chip's budget, before the setup uncertainty of
0.2 ns. The scan ports keep their budgets of 3.0 and 2.7 ns on their chain's clock (*Scan*), and ``shift`` is the same
at both grades.

The GDS, the LEF, both netlists, the SPEF and the Liberty views serve both grades. They are written from the one final
layout of each level, and no arc of a timing view depends on the period. The functional SDC is the only view that
differs: each grade has its own, the project's constraints resolved with ``RXBF_GRADE`` at 150 or 165 (*Proustite-RXBF
timing*, section *Speed grades*), in ``rxbf_top_func_150.sdc`` and ``rxbf_top_func_165.sdc``. The top's
``rxbf_top_shift.sdc`` serves both grades. Time your chip with the functional SDC of the grade that you run it at. The
``README.txt`` of each hand-off folder lists which file serves which grade and mode.

.. list-table:: Figures of each grade
   :header-rows: 1

   * - Figure
     - Grade
     - From
   * - Setup slack, port slack and the slack of the crossings
     - its own at each grade
     - the grade's sign-off run
   * - Workload power, tap currents and static drop
     - its own at each grade
     - the grade's sign-off run, whose testbench runs the workload at the grade's ``clk`` period
   * - Shift power
     - the same
     - the shift run, at 25 MHz
   * - Hold slack
     - the same
     - either sign-off run, because hold does not depend on the period
   * - Cycle behaviour: samples, latency, frames, events
     - the same
     - the testbench, which is the same at both grades
   * - Cells, area, outline, pins, clock insertion and skew
     - the same
     - the one final layout of each level

Each grade's drop is judged on its own workload power against the same limits (*Drop budget*), at 1.25 times the
greater of that power and the shift power. The workload power scales about with the clock frequency, so expect about
1.1 times the 150 MHz figure at 165 MHz (an estimate, from the 144.73 mW of run 2026-12-25-top-signoff-1.4). At
150 MHz the block is held to at most 149.0 mW, release 1.4's 144.73 mW and 3%.

Scan
----

Every flop is a scan flop, in 21 chains of one clock each, and chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 15 are the partitions' (4k to 4k+3 in partition k) and 16 to 20 the top's own. The lengths are those of the
chain reports that the layout writes (``build/layout/LEVEL/scan_chains.rpt``).

========  ============  =========  ============
Chains    Clock         Flops      Shift cycles
========  ============  =========  ============
0 to 15   ``clk``       1140 each  1140
16        ``clk``       485        485
17, 18    ``clk``       486 each   486
19        ``axi_aclk``  92         92
20        ``tck``       146        145
========  ============  =========  ============

To shift, hold ``test_mode`` and ``scan_en`` at 1 and the three resets released, and run ``clk``, ``axi_aclk`` and
``tck`` from one 25 MHz source. ``test_mode`` bypasses the reset synchronizers and enables every clock gate. Drive
``scan_in`` after a rising edge and strobe ``scan_out`` before the next one. Chain 20 needs one cycle less than it has
flops, because the TAP's ``tdo`` flop takes the falling edge of ``tck`` and leads the chain. A load of the longest
chains takes 1140 cycles (45.6 us). In functional operation hold ``test_mode`` and ``scan_en`` at 0.
*Proustite-RXBF test* describes how the chains are stitched and shifted in simulation.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/handoff/LEVEL/`` with a ``MANIFEST.txt`` of each file's
checksum and source and a ``README.txt`` that tells which file serves which speed grade and mode, and ``make signoff``
writes them as well. You need those of ``rxbf_top``. Those of ``rxbf_partition`` serve a hierarchical reading of the
top, such as flat timing, which links the partition's netlist once and reads its parasitics once for each copy. Every
view is written from the release 1.4 layouts that the runs 2026-12-25-partition-signoff-1.4 and
2026-12-25-top-signoff-1.4 judged, and none is committed. The windows in the abstracts below and the chip route trial
are new in release 1.1 (run 2026-12-24-abstract-routing, repeated by ``make signoff`` on the release layouts).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built from
     - Checked by
   * - Layout
     - ``LEVEL.gds``
     - The final DEF, merged in KLayout with the kit's cell and SRAM layouts and, at the top, the partition's GDS
     - Sign-off ``drc`` and ``lvs``
   * - Abstract
     - ``LEVEL.lef``
     - The final database. The top's has 425 signal pins on Metal2 to Metal4 and the six taps of each rail as ``VDD``
       (``USE POWER``) and ``VSS`` (``USE GROUND``). Metal1 to Metal5 are obstructed whole, less a window of the
       layer's spacing round each signal pin, and TopMetal1 and TopMetal2 only under their shapes, with each tap cut
       out of its strap with a window of TopMetal2's spacing. The partition's obstructs Metal1 to Metal4 whole, less
       the same windows round its signal pins on Metal2 to Metal4, Metal5 whole but for the band over its SRAM 0, and
       TopMetal1 under its own straps
     - ``make handoff-readback`` and ``make chip-route-trial`` for the top's, the top's route stage for the
       partition's
   * - Timing, top
     - ``rxbf_top_MODE_CORNER_max.lib`` and ``rxbf_top_MODE_CORNER_min.lib``, MODE ``func`` or ``shift``
     - The final database with extracted parasitics, one mode and corner a session, from the mode's constraints
       without input drivers, at slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C). A late view
       (``_max``) and an early one (``_min``) for each mode and corner (*Timing views of the top*)
     - ``make handoff-readback``. An abstract model, so figures timed through it are estimates
   * - Timing, partition
     - ``rxbf_partition_slow.lib``, ``rxbf_partition_typ.lib``, ``rxbf_partition_fast.lib``
     - The final database with extracted parasitics, one corner a session, from the functional constraints without
       input drivers
     - The top's own flow and sign-off, which read them
   * - Netlist for simulation and equivalence
     - ``LEVEL.v``
     - The final netlist without fill cells and antenna diodes (11,035 cells at the top)
     - Sign-off ``equiv``, ``rtl`` and ``gatesim`` judge the same netlist with fill
   * - Netlist for LVS
     - ``LEVEL_lvs.v``
     - The final netlist with every cell and the supply pins (59,004 cells at the top)
     - Sign-off ``lvs`` judges the layout against the same cells
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - The flow's extraction of the final layout with the kit's rules, capacitance times 1.12 at slow (maximum RC),
       1.0 at typ and 0.88 at fast (minimum RC), the sign-off's factors
     - Read back without a warning. The flow's timer agrees with the sign-off's within 2% of the period on the 20
       worst endpoints (*Proustite-RXBF timing*, section *Timer correlation*)
   * - Constraints
     - ``LEVEL_func_150.sdc`` and ``LEVEL_func_165.sdc``, ``rxbf_top_shift.sdc`` for both grades,
       ``rxbf_partition_shift_150.sdc`` and ``rxbf_partition_shift_165.sdc``
     - The project's constraints applied to the final layout at the file's grade and written out resolved, with each
       exception's reason kept as a comment. They source nothing and read no environment. The header names the grade
       (``# Speed grade:``) and the clock periods. The partition's scan shift budgets follow the grade's functional
       period, so its shift constraints come one file for each grade
     - Read back without a warning, with the same port slacks and the same worst slack between each two clocks as
       the project's constraints

Timing views of the top
~~~~~~~~~~~~~~~~~~~~~~~

Read both views of a mode and corner, the late one for setup and the early one for hold, and the SDC of the same mode
for the budgets. In OpenSTA this is:

.. code-block:: tcl

   read_liberty -max rxbf_top_func_slow_max.lib
   read_liberty -min rxbf_top_func_slow_min.lib

Each view holds the block's port checks, its clock-to-output arcs and its clock insertion. Three things in them differ
from a plain timing model, so that no port reads better through them than in the full layout.

- Each output's clock-to-output arcs carry the clock reconvergence credit of its worst path. The full layout's timer
  credits each output path with the late less the early delay of the clock path that it shares with its budget's
  reference register, up to 0.48 ns at slow on the AXI4-Lite outputs, whose clock runs through the delay cells at the
  ``axi_aclk`` pin. Your timer sees the clock only at the block's pin, so the late view's arcs are shortened by the
  setup credit and the early view's lengthened by the hold credit. An early arc can then be longer than the late arc
  of the same output, which one Liberty file can't hold, so the two sides come in files of their own. The arcs hold
  no derate. Apply the SDC's derates of 0.95 and 1.05 to the block's arcs as to your own cells, because the credit
  was taken less them.
- The inputs that a maximum delay bounds without clock latency (``rst_n``, ``trst_n`` and ``scan_en`` in ``func``,
  ``rst_n``, ``trst_n`` and ``axi_aresetn`` in ``shift``) have setup arcs written with ideal clocks. With the bound
  from the hand-off SDC, your timer then gives their slack as the layout does, where a model written with the clock
  insertion would read them better by that insertion (up to 4.57 ns at slow).
- Every check and clock-to-output arc is moved 0.025 ns against you. Your timer lumps each pin's load and
  interpolates the tables, which read up to 0.018 ns better than the full layout without this guard.

The ``tck`` to ``clk`` crossings of the register access are bounded inside the block to one ``clk`` period, without
clock latency and with no hold check (6.666 ns in ``func`` at 150 MHz, 6.060 ns at 165 MHz, and 40 ns in ``shift``). No
path between the two clocks meets a port of the block in either mode, so no arc of the views depends on these bounds,
and ``make handoff-readback`` fails if one ever does. The SDC of each mode carries the bounds as the project's
constraints set them, so your timer applies them when it times the block flat with its netlist and SPEF. Through the
views you time only the ports, and the crossings stay the block's own. In ``func`` their worst setup slack in the layout
is 4.762 ns at slow and 5.920 ns at fast on the 52 paths from ``tck`` to ``clk``, and 5.405 ns and 6.193 ns on the 35
from ``clk`` to ``tck`` (run 2026-12-25-top-signoff-1.4, endpoint table). In ``shift`` it is at least 38.096 ns.

Read-back
~~~~~~~~~

``make handoff-readback`` reads the top's abstract and views as you would, at each speed grade: the functional SDC of
150 MHz and of 165 MHz, and the shift SDC, which serves both. For each of these SDCs and each corner, one session of the
flow's timer times the full top layout with the project's constraints at the SDC's grade. Another loads only the
technology, cell and top abstracts, places ``rxbf_top`` as a macro in a chip netlist, checks the placement and moves the
hand-off budgets onto the chip's ports by the reference registers' clock arrival in the layout. OpenSTA then times the
chip through the late and the early view with those budgets. Each port's setup and hold slack through the views must be
no better than in the layout, no more than 2% of the ``clk`` period worse (0.133 ns at 150 MHz, 0.121 ns at 165 MHz),
and not negative. Each grade's set, its functional SDC and the shift SDC with the same views, is judged on its own
(``build/h_views/readback/readback_GRADE.txt``), and every line names the grade. The abstract matched the final DEF in
size, pins, layers and taps, and every view matched the abstract.

.. list-table:: Views against the full layout, run 2026-12-24-handoff-views-1.1 (ns)
   :header-rows: 1

   * - Mode and corner
     - Inputs, views less layout
     - Outputs, views less layout
     - Checks better through the views
     - Negative slacks through the views
     - Worst hold slack, views and layout
   * - ``func``, slow
     - -0.045 to -0.007
     - -0.040 to -0.019
     - 0
     - 0
     - 0.372, 0.400
   * - ``func``, typ
     - -0.041 to -0.009
     - -0.050 to -0.020
     - 0
     - 0
     - 0.189, 0.213
   * - ``func``, fast
     - -0.037 to -0.014
     - -0.047 to -0.010
     - 0
     - 0
     - 0.088, 0.113
   * - ``shift``, slow, typ and fast
     - -0.043 to -0.007
     - -0.050 to -0.010
     - 0
     - 0
     - as ``func``

Both modes give the same port figures, except for the ports that ``shift`` holds constant or bounds otherwise. The
release 1.0 views, of ``func`` alone, read outputs up to 0.49 ns worse, 21 to 35 AXI4-Lite hold slacks negative and
``rst_n``, ``scan_en`` and ``trst_n`` up to 4.57 ns better than the layout. ``make check-handoff`` shows the checks
failing on bad views at each grade, among them a late view whose ``irq`` arcs read 0.05 ns better than the layout and
the other grade's functional SDC, which both the read-back and the SDC check refuse. A timer that
reads both views as one set of arcs, as the flow's own timer does, takes the longer arc for setup and the shorter for
hold, and then reads outputs up to 0.99 ns worse at slow and 40 to 42 hold slacks negative, though never better.

The read-back also refuses an abstract in which a signal pin or a tap has an obstruction
of its layer within the layer's spacing, so a covered pin and a closed window both fail it.

``make chip-route-trial`` routes the top's abstract as a macro in a die 60 um larger on every side, in the flow's own
router and held to the abstract's obstructions. A net runs from the die's edge to the first, middle and last pin of
each side and layer (west and east on Metal3, north on Metal2 and on Metal4, and the south side has none), and one to
each of the twelve taps, which the trial makes pins of their own. The feeds keep to TopMetal2 and the other nets to
their pin's layer. All 24 nets routed with no router violation, no fault in a check of the design rules afterwards and
no open wire (run 2026-12-24-abstract-routing). The trial stops before routing where a pin on one of its nets has an
obstruction of its layer within the layer's spacing, and ``make check-chip-route`` shows it stopping on an abstract
with Metal3 obstructed whole. The top's own route stage stops in the same way on a partition pin that its wires could
reach only through the partition's obstructions, and ``make check-pin-entry`` shows that on a partition abstract with
its ``clk`` pin covered.

Changes against release 1.3
---------------------------

Release 1.4 adds BEAM_SAT to the register map: EVENTS bit 6 is set when the output stage clamps a beam sample, and
IRQ_ENABLE bit 6 enables it onto ``irq`` (*Proustite-RXBF interface*, section *Register map*). Release 1.3 carried the
same change in metal only, so software written for that top sees no difference. A top of release 1.3 without the
metal-only change reads bit 6 of both registers as 0.

The block's ports, pin shapes, pin order and outline are release 1.3's. The sign-off's ``frozen`` check against release
1.3, rebuilt from its commit, found no change at the top, and the partition's final DEF is byte for byte release 1.3's.
Inside the top's outline, the frozen check counts 3,499 cells added, 3,728 removed, 3,146 resized, 6,551 moved and
13,216 nets rerouted, because the top was synthesized and laid out again. Every hand-off view of the top is written
anew, so take all of them together. The block's workload power is 144.73 mW (145.01 mW at release 1.3) and the top's
own drop at the workload is 0.545% (0.500%), each from run 2026-12-25-top-signoff-1.4.

Changes against release 1.2
---------------------------

Release 1.3 keeps the block's ports, pin shapes, pin order and outline. The sign-off's ``frozen`` check compared the
final layouts of both levels with release 1.2's, rebuilt from its commit (``make release-1.2``, both final DEFs byte for
byte the released ones), with ``keep`` set to ports, pins, pin order and outline, and found no change in any of them
(``make frozen``). The flow now places every signal pin where release 1.2 has it, from tables written from that
release's final DEFs (``flow/pins``), and holds release 1.2's outline and grid pitch, because the gated logic is
smaller and the plan would otherwise have shrunk the partition. Inside the outline both levels were laid out again:

.. list-table:: Changes inside the outline, from the frozen check
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - ``rxbf_partition``
     - 8,136
     - 11,165
     - 15,844
     - 23,653
     - 37,430
   * - ``rxbf_top``
     - 4,483
     - 4,346
     - 2,803
     - 6,948
     - 13,123

- The function does not change. The RTL gates more registers (*Proustite-RXBF specification*, section *Clock
  gating*), so the netlists hold more ``sg13g2_slgcp_1`` cells and fewer enable multiplexers.
- The workload power fell from 177.83 to 145.01 mW (*Proustite-RXBF power*, section *Power recovery of release
  1.3*). Read each tap's current from ``make tap-currents`` again.
- The spare clusters are fewer and compact: 34 in the partition and 37 at the top, each in four rows with a clock gate
  ahead of its two flip-flops (*Functional changes*).
- Every view of both levels except the ports is new: the GDS, the netlists, the SPEF and the timing views.

Changes against release 1.1
---------------------------

Release 1.2 keeps the block's ports, pin shapes, pin order and outline. The sign-off's ``frozen`` check compared the
final layouts of both levels with release 1.1's, rebuilt from its commit (``make release-1.1``), with ``keep`` set to
ports, pins, pin order and outline, and found no change in any of them (``make frozen``). Inside the outline both levels
were laid out again with the spare cells (*Functional changes*):

.. list-table:: Changes inside the outline, from the frozen check
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - ``rxbf_partition``
     - 2,971
     - 1,688
     - 1,775
     - 30,824
     - 35,478
   * - ``rxbf_top``
     - 5,357
     - 4,608
     - 868
     - 5,918
     - 13,195

- Every view of ``rxbf_top`` except the ports is new: the GDS, the netlists, the SPEF and the timing views.
- The ``clk`` insertion rose from 2.51 to 2.70 ns at slow (sign-off ``clock_latency_ns``), which the views carry in the
  outputs' clock-to-output arcs. The skew that you must hold between ``clk`` and ``axi_aclk`` stays 0.15 ns.
- The workload power rose from 170.61 to 177.83 mW, and the static drop at the workload from 0.480% to 0.535% at the
  top (run 2026-12-24-top-signoff-620f9d2). Read each tap's current from ``make tap-currents`` again.
- The netlists hold the spare cells (``spare_*``), whose outputs are unconnected and whose inputs are tied. The spare
  flip-flops sit in the scan chains, so the chains on ``clk`` are longer (*Scan*).

Changes against release 1.0
---------------------------

Release 1.1 keeps the block's ports, pin shapes, pin order and outline. The sign-off's ``frozen`` check compared the
top's final layout with release 1.0's, rebuilt from its commit (``make release-1.0``), with ``keep`` set to ports,
pins, pin order and outline, and found no change in any of them (``make frozen``, run 2026-12-24-frozen-00cd31d). The
partition's final DEF is byte for byte release 1.0's. Inside the outline the top was laid out again (2,595 cells added,
3,146 removed, 1,499 resized and 7,931 moved against release 1.0, and 12,580 nets rerouted), so every view of
``rxbf_top`` except the ports is new:

- The GDS, the LVS and simulation netlists and the SPEF are those of the new layout.
- The LEF cuts a window of TopMetal2's spacing round each of the twelve taps and of each layer's spacing round each
  signal pin (*Power taps* and *Routing over the block*). The taps and pins themselves did not move.
- The timing views come as a late and an early file for each mode and corner, ``rxbf_top_MODE_CORNER_max.lib`` and
  ``rxbf_top_MODE_CORNER_min.lib``, in place of one file a corner of the functional mode, and must be read as
  *Timing views of the top* says.
- The ``clk`` insertion fell from 4.83 to 2.51 ns at slow (sign-off ``clock_latency_ns``), which the views carry in the
  outputs' clock-to-output arcs. The skew that you must hold between ``clk`` and ``axi_aclk`` stays 0.15 ns.
- The workload power fell from 171.62 to 170.61 mW, and each tap's current by up to 0.2 mA.

Functional changes
------------------

Once the block is frozen, a functional change is taken as an ECO on the released layout. The frozen design's RTL and
layout scripts stay as they are, so that ``make`` still rebuilds the released database from them. The change comes as
a patch in ``eco/``, which ``make`` applies to a copy of the repository, and the copy is built and signed off by targets
of its own.

From release 1.2 on, both levels carry spare cells in the base layers, so that a small change can be made in metal
alone. Each level holds clusters of two scan flip-flops with reset, a clock gate and sixteen gates (two each of NAND2,
NOR2, inverter, AOI21 and OAI21, and one each of buffer, MUX2, XOR2, XNOR2, AOI22 and delay cell), named
``spare_N_CELL_I``, with their inputs on the cluster's own tie cells (``spare_N_tieI``). Release 1.3 holds 34 clusters
in the partition and 37 at the top, each in four rows, and every placed cell of either level lies within 200 um of a
whole cluster (*Proustite-RXBF floorplan*, section *Spare cells*, gives the sites and the cost). The spare flip-flops
are clocked by ``clk`` through the cluster's gate (``spare_N_slgcp_1_0``, ``GATE`` tied high, ``SCE`` on ``scan_en``)
and sit in the scan chains, so a flip-flop taken into a change is already on the clock tree and scanned. At the slow
corner their clock arrives within 0.03 ns of the mean of the level's registers (run record *Spare cells at lower
cost*).

A change in metal alone comes as two files in ``eco/`` with the same name: ``NAME.patch``, the change to the RTL,
documents and testbench, and ``NAME.tcl``, which maps it onto the spares. The script sources
``flow/common/eco_metal.tcl``, whose procedures do the work that every such change shares:

.. list-table::
   :header-rows: 1

   * - Procedure
     - What it does
   * - ``eco_metal_start NAME``
     - Reads the released final database and starts an incremental global route
   * - ``net_at INSTANCE PIN MASTER``
     - Finds a net of the base layout by a cell's pin, and stops if the cell's master is not the one named, so the
       script stops on a base layout other than the one that it was written for
   * - ``gate KIND PLACE NET PINS``, ``flop INSTANCE D RESET``
     - Take the free spare of a kind nearest a place (a spare is free while its inputs are tied), move its inputs
       from the tie net to the design's nets and drive a new net from its output; a net already at the fanout limit
       takes the new loads through a spare buffer
   * - ``move_pin INSTANCE PIN NET``
     - Moves a design pin onto the new logic
   * - ``eco_metal_finish``
     - Takes the old wires of every touched net out and routes them again with every cell and the fill in place,
       writes the final database and netlist, and reports antennas and the worst slacks

You write the script in three parts: find the nets of the base layout with ``net_at``, build the new logic with
``gate``, ``flop`` and ``move_pin``, and end with ``eco_metal_finish``. Synthesize the patched RTL first and map the
registers and gates that changed, since gate and net names of a new synthesis differ from the base layout's.
``make eco-metal`` applies the patch to a copy of the repository under ``build/eco/NAME``, synthesizes the patched RTL
there, copies the released partition and the top's final layout in, runs the script and merges the GDS. It stops with
a message when ``eco/`` holds no change. ``scripts/eco_layers.py`` then compares the changed layout with the base
one: it fails if any cell was added, removed, resized or moved, and lists the spares rewired, the nets rerouted and
the layers whose wires or vias changed. ``make eco-metal-signoff`` signs the copy off with the configuration
described below.

The procedures are checked against the one change made so far. Release 1.3's BEAM_SAT is rebuilt by that release's
own targets (``make release-1.3 release-1.3-eco``), and ``make check-eco-metal`` runs its mapping, moved onto the
procedures of your checkout, on the same base layout. The two final DEFs must be equal. ``make equiv-release-1.3-eco``
proves the changed top's final netlist equal to the RTL of release 1.4, in which BEAM_SAT is part of the RTL.

A change that the spares cannot take, because it needs more cells near one place than the clusters hold or cells of
a kind that they lack, goes into the flow's ECO stage (``flow/LEVEL/eco.tcl``) instead. That stage reads the routed
database, takes the fill out, makes its changes and repairs timing and hold on the extracted routes, reroutes the nets
it changed, lays the fill again and writes ``eco.odb``, from which the final stage and the views are written. It also
writes ``eco_changes.rpt`` with the cells added, removed, resized and moved and the nets rerouted, fill left out. Such
a change needs new masks for every layer.

The ECO has its own sign-off configuration. It includes the same ``signoff/LEVEL.limits.toml``, so its limits are those
of the release, and its ``equiv`` and ``rtl`` checks compare the ECO's netlist with the patched RTL and its synthesis. A
``[frozen]`` table compares its final layout with the released one:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``start``
     - The released final database (``.odb`` or ``.def``)
   * - ``keep``
     - What must not change: ``ports``, ``pins``, ``pin_order`` and ``outline`` for your chip's sake, and where the
       change allows, ``placement`` (no released cell moved or removed) and ``clock_tree``
   * - ``layers``
     - The layers on which wires, vias and fill may change
   * - ``except``
     - Names excused from ``keep``, as the check prints them, each with a reason

The run reports ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` and ``nets_rerouted``.

What is not covered
-------------------

- The drop is static, at the typical corner's power without glitches, with ideal sources at the six taps. Dynamic drop,
  decoupling, current density and the path from your supply to the taps are not analysed.
- Metal density was not checked by the sign-off's DRC, and the block holds no metal fill. If your density rules need
  fill inside the outline, the block must be extracted and timed again with it.
- The room for skew between ``clk`` and ``axi_aclk`` rests on the flow's timer for the pairs and on the sign-off's
  endpoint table for the slacks. No run has timed the block with a skew at its pins.
- The top's abstract was routed in the flow's own router, not in your chip's. That router enters a block's pin on its
  track at the block's edge along the track, whatever the block's obstructions hold there, so the trial and the top's
  route stage judge the room round each pin themselves. The trial's feeds are wires of minimum width, not the straps
  that your supply needs. Six of them turned onto TopMetal1 for up to 26 um inside the outline, which *Routing over the
  block* does not allow your wires, and the router warns that four of them keep metal patches that a sign-off may
  refuse. The GDS and the LVS netlist were not run through DRC or LVS outside the sign-off, and the SPEF was not
  compared with the sign-off's own extraction.
- The timing views were judged in OpenSTA, and once by hand in the flow's own timer, and no other timer was tried.
  The reconvergence credit in an output's arcs is that of its worst path from each clock, so an output whose other
  paths share less of the clock path could read worse than it need. The guard of 0.025 ns covers what this layout
  showed, and ``make handoff-readback`` judges it again on every layout.
- The views hold no path inside the block, so the ``tck`` to ``clk`` crossings are timed through them only as part of
  the block, and judged by its own sign-off or by flat timing with the netlist, SPEF and SDC.
- The block's clock insertion rests on a tree that the clock tree stage aligns on trial routes, which differ from the
  final routes by up to 0.05 ns. ``make clock-trial`` shows how far it moves when the partition's view changes, and
  only on the top's own layout: no run has changed the partition itself.
- No test patterns for faults have been generated, and no capture cycle has been simulated (*Proustite-RXBF test*).
