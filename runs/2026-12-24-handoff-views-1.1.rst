Hand-off views 1.1, 2026-12-24
==============================

``make THREADS=4 views handoff-readback check-handoff`` wrote the top's timing views of both modes from the release
layouts (top ``final.odb`` sha256 97bf2be8, partition 7c1209e4) and read them back against the full layout at every
corner. All three targets passed. The figures below come from this run, 2026-12-24-handoff-views-1.1, and are named
against run 2026-12-24-handoff-readback, which read back the release 1.0 views.

Causes
------

The release 1.0 views differed from the layout for three reasons.

- The flow's timer credits each output path with the clock reconvergence pessimism of the clock path that it shares
  with the budget's reference register. On the AXI4-Lite outputs that path holds the delay cells at the ``axi_aclk``
  pin, and the credit reaches 0.483 ns at slow. A timing model starts its clock-to-output arcs at the block's clock pin,
  so the chip's timer can't give the credit, and 21 to 35 hold slacks of those outputs fell below zero.
- ``rst_n``, ``trst_n`` and ``scan_en`` are bounded by ``set_max_delay -ignore_clock_latency`` alone. The writer put
  the capture clock's insertion into their setup arcs, and the bound, which leaves latency out, then credited that
  insertion a second time, by up to 4.57 ns at slow.
- The rest, up to 0.018 ns better through the model, comes from the chip's timer lumping each pin's load and
  interpolating the tables (``adc_valid`` and ``adc_line_start``, whose pins carry 0.1 pF of wire).

Fix
---

``flow/top/abstract.tcl`` now writes each mode and corner in a session of its own. It reads the credit of each
output's worst setup and hold path from each clock in that session and ``scripts/handoff_liberty.py`` takes it into the
arcs: the late view's arcs are shortened by the setup credit and the early view's lengthened by the hold credit, each
less the derate that the chip's timer puts on the arcs, which the writer leaves out. The AXI4-Lite outputs' early
arcs then exceed their late ones by up to 0.90 ns in the slow tables, and the timer takes the longer of two parallel
arcs for setup and the shorter for hold, so each side goes into a file of its own (``_max`` and ``_min``), read with
``read_liberty -max`` and ``-min``. The inputs named by a ``set_max_delay -ignore_clock_latency`` take their
setup arcs from a second model written with ideal clocks. Every check and clock-to-output arc is moved 0.025 ns
against the chip. The constraints were not changed, and no hold margin was added to the layout, because no port reads
a negative slack through the new views. The ``shift`` mode's views are written the same way from its own constraints.

The read-back times each mode and corner twice: the full layout in the flow's timer, and a chip holding the block as a
macro in OpenSTA, which keeps the late and early views apart. It now fails on any port check that reads better through
the views, more than 0.133 ns worse or negative, and on any path between two clocks that the SDC bounds and that meets
a port. ``make check-handoff`` adds four bad cases: a late view whose ``irq`` arcs read 0.05 ns better than the layout,
timed through OpenSTA, a reading 0.2 ns too pessimistic, a ``tck`` to ``clk`` path at a port, and a hand-off SDC
reading whose ``tck`` to ``clk`` slack differs from the project's.

Results
-------

.. list-table:: Views less layout, port slack (ns), and checks better or negative through the views
   :header-rows: 1

   * - Mode and corner
     - Inputs, 1.0
     - Outputs, 1.0
     - Better, negative, 1.0
     - Inputs, 1.1
     - Outputs, 1.1
     - Better, negative, 1.1
   * - ``func``, slow
     - -0.018 to +4.570
     - -0.490 to +0.005
     - 315, 21
     - -0.045 to -0.007
     - -0.040 to -0.019
     - 0, 0
   * - ``func``, typ
     - -0.016 to +2.851
     - -0.304 to +0.004
     - 315, 27
     - -0.041 to -0.009
     - -0.050 to -0.020
     - 0, 0
   * - ``func``, fast
     - -0.012 to +1.915
     - -0.200 to +0.004
     - 303, 35
     - -0.037 to -0.014
     - -0.047 to -0.010
     - 0, 0
   * - ``shift``, slow
     - no view
     -
     -
     - -0.043 to -0.007
     - -0.040 to -0.019
     - 0, 0
   * - ``shift``, typ
     - no view
     -
     -
     - -0.041 to -0.009
     - -0.050 to -0.020
     - 0, 0
   * - ``shift``, fast
     - no view
     -
     -
     - -0.037 to -0.014
     - -0.047 to -0.010
     - 0, 0

The counts of better checks in release 1.0 are taken at the slack files' resolution of 0.0001 ns, and all but the three
bounded inputs lay within 0.018 ns. The worst hold slack through the views is now 0.372, 0.189 and 0.088 ns at slow,
typ and fast, against 0.400, 0.213 and 0.113 ns in the layout, where release 1.0 read -0.050, -0.053 and -0.059 ns.

The ``tck`` to ``clk`` crossings have 52 paths and the ``clk`` to ``tck`` ones 35, none at a port in either mode, so
no arc of the views depends on their bounds. Their worst setup slack in the layout is 3.962 and 5.369 ns at slow and
5.593 and 6.178 ns at fast in ``func``, and at least 37.296 ns in ``shift``. The hand-off SDC of each mode carries the
bounds, and its read-back now compares the worst slack between each two clocks as well as the port slacks, with no
difference (2,475 and 2,469 checks).

Open
----

- The flow's own timer reads the two views of a corner as one set of arcs. Through it the outputs read up to 0.99 ns
  worse than the layout at slow and 40 to 42 hold slacks are negative, though none is better. No other chip timer was
  tried.
- The credit in an output's arcs is that of its worst path from each clock. An output whose other paths share less of
  the clock path with the reference register would read worse than it need.
- The guard of 0.025 ns covers the 0.018 ns seen on this layout. A new clock tree is judged by the same read-back, which
  fails if the guard no longer covers it.
- The partition's views are still of the functional mode only and are not read back as a macro.
