Proustite-RXBF test
===================

Every flop of Proustite-RXBF is a scan flop. The layout swaps each flop for its scan twin (sg13g2_sdfrbp*) right
after the floorplan, and ``flow/common/scan_stitch.tcl`` stitches the scan flops into chains once a first global
placement stands. The partition has four chains on ``clk``. The top has three chains on ``clk``, one on ``axi_aclk``
and one on ``tck``, and passes the four chains of each partition through to its own ports. The ports are listed in
*Proustite-RXBF interface*, section *Test and other pins*.

This guide describes the chains, how to shift them in simulation, the four-state check of the reset, and the weighted
transition metric (WTM) of the shift patterns.

Scan chains
-----------

A chain holds the flops of one clock only, and no chain is longer than 1,300 flops. The chains of one clock are
balanced to within one flop. The lengths below are those of the placed layouts that the flow stitched
(``build/layout/LEVEL/scan_chains.rpt``).

.. list-table:: Partition chains
   :header-rows: 1

   * - Port bits
     - Clock
     - Flops
     - Shift cycles
     - Wire (mm)
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 1140
     - 1140
     - 21.0
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 1140
     - 1140
     - 21.3
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 1140
     - 1140
     - 18.9
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 1140
     - 1140
     - 17.0

.. list-table:: Top chains
   :header-rows: 1

   * - Port bits
     - Clock
     - Flops
     - Shift cycles
     - Wire (mm)
   * - ``scan_in[4k]`` to ``scan_in[4k+3]``, ``scan_out`` alike
     - ``clk``
     - 1140 each, in partition k
     - 1140
     - as in the partition
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - 485
     - 485
     - 11.8
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``clk``
     - 486
     - 486
     - 17.0
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``clk``
     - 486
     - 486
     - 12.1
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``axi_aclk``
     - 92
     - 92
     - 4.1
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``tck``
     - 146
     - 145
     - 6.7

The partition holds 4,560 scan flops, 68 of them spares, and the top 1,695 of its own, 74 of them spares
(*Proustite-RXBF floorplan*, section *Spare cells*). The figures are those of the release 1.4 layouts (flow of commit
4413a36). The wire is the Manhattan length from ``scan_in`` through the flops to ``scan_out``, by cell centres. In
location order the partition's chains take 78.2 mm and the top's 51.7 mm, against 308.7 mm and 228.0 mm if the same
flops were chained in name order. The spare flip-flops lie up to 250 um apart, so they lengthen the top's chains most.

Shift cycles are counted with the inputs driven just after a rising clock edge and the outputs strobed just before the
next one. The TAP's ``tdo`` register takes the falling edge of ``tck`` and leads the ``tck`` chain, so that chain needs
one cycle less than it has flops, and no lockup latch is needed.

How the chains are stitched
---------------------------

The script runs in the placer/router after the first global placement, in the placement stage of each level. It finds
every flop by its master and checks the pins ``CLK``, ``D``, ``Q``, ``SCD`` and ``SCE`` in the LEF and the Liberty.
It then takes these steps:

#. It traces each flop's clock pin back through buffers, inverters and clock gates to a clock port, and counts the
   inversions to find the flop's edge. A flop whose clock reaches no port, or a port without a chain, stops the run.
#. It pairs the first stage of each synchronizer (``stage1`` of the ``rxbf_sync`` and ``rxbf_reset_sync`` instances)
   with the second stage that its ``Q`` drives, and keeps the pair together with the first stage ahead. A first stage
   therefore never ends a chain and feeds only its own second stage, as the crossings check of sign-off requires. The
   top has six such pairs, the partition none.
#. It cuts each clock's flops by x into as many strips of equal count as the clock has chains. Each strip is ordered in
   a U, south through its west half and north through its east half, in bands whose height follows the flop density.
   Each strip goes to the port pair, and in the direction, that leaves the least wire to the north-edge pins.
#. It puts the falling-edge flops at the head of a chain of their clock, and refuses any chain that passes from a rising
   to a falling edge further on.
#. It connects each ``SCD`` to the ``Q`` of the flop before it and the first to ``scan_in``, and drives each
   ``scan_out`` from the last ``Q`` through the port buffer that synthesis left, in place of the RTL's tie to 0. Buffers
   and ties left without a load are removed.
#. It checks that every ``SCE`` is driven by ``scan_en`` with even polarity. Where the ``scan_en`` port still drives
   more than 24 loads, it builds a buffer tree by location, sg13g2_buf_4 at the leaves and sg13g2_buf_8 above.
#. It writes ``scan_chains.rpt`` beside the stage's database, with the table above, the wire, the ``scan_en`` tree
   and the order of every chain from ``scan_in``.

In the flow, the timing-driven global placement has already buffered ``scan_en`` when the script runs (largest fanout
8), so the tree is kept. From a plain global placement the script builds it: 272 buffers in two levels in the
partition and 136 at the top, with a largest fanout of 18 and 16.

Shift mode
----------

To shift, hold ``test_mode`` and ``scan_en`` at 1 and the three resets released, and run ``clk``, ``axi_aclk`` and
``tck`` from one 25 MHz source. ``test_mode`` bypasses the reset synchronizers and enables every clock gate, so every
scan flop shifts on every edge. Drive ``scan_in`` after a rising edge and strobe ``scan_out`` before the next one. After
the shift cycles of the table, the first bit driven into a chain appears at its ``scan_out``.

Shift test
----------

``tools/scan_shift.sh`` writes the stitched netlist of each level, makes the patterns and shifts them through every
chain in ``tests/scan/scan_shift_tb.sv``, with the kit's cell and SRAM models and without timing. Give it the steps
to run (``partition``, ``top``, ``negative``), or none for all three. ``SCAN_SOURCE`` selects the netlist:

.. list-table::
   :header-rows: 1

   * - ``SCAN_SOURCE``
     - Netlist
   * - ``flow`` (default)
     - The flow's own stitched layout, from stage ``STAGE`` (``place`` unless set), with its chain report
   * - ``place``
     - A copy of the placed layout, stitched again by the script
   * - ``grid``
     - A copy of the layout with its grid, placed once and stitched as the flow does

Everything is written under ``build/dft/SOURCE/STAGE/``. ``tests/scan/patterns.py`` reads the chain reports and gives
each chain six vectors of its own length: a pseudo-random vector, all zeros, all ones, a run of zeros then ones, an
alternating vector and a second pseudo-random vector. The random vectors come from a 16-bit LFSR seeded differently for
each chain, so that two chains swapped or shorted together also fail. The bench starts from X, shifts all chains at
once and compares every bit that comes out with the bit that went in a chain's shift cycles earlier. It prints one line
a chain and fails on any chain that loses or changes a bit.

.. list-table:: Shift test results
   :header-rows: 1

   * - Run
     - Result
     - Simulation time
   * - ``tools/scan_shift.sh partition``
     - 4 chains pass, 6,738 bits each
     - 1.0 s
   * - ``tools/scan_shift.sh top``
     - 21 chains pass (the 16 partition chains, then 2,760, 2,760, 2,760, 552 and 876 bits)
     - 2.1 s
   * - ``STAGE=cts tools/scan_shift.sh top``
     - 21 chains pass, through the clock trees of both levels
     - 2.5 s
   * - ``STAGE=route tools/scan_shift.sh partition``
     - 4 chains pass on the routed partition
     - 0.9 s
   * - ``SCAN_SOURCE=place tools/scan_shift.sh``
     - Both levels pass, and the negative runs fail as they must
     - 1.0 s and 1.8 s
   * - ``SCAN_SOURCE=grid tools/scan_shift.sh``
     - Both levels pass with the tree that the script built, and the negative runs fail as they must
     - 1.6 s and 6.4 s

The ``negative`` step runs two bad inputs. A copy of the partition with one flop's clock cut must stop the stitch,
which it does (``the clock of cascade.slot_sum[0]$_DFFE_PP_ does not trace to a port``). A copy of the stitched
partition netlist with the ``SCD`` of its 500th flop tied to 0 must fail its chain, which it does
(``scan_out[2]: FAIL, 1123 flops, 3379 of 6738 bits wrong``). The whole default run takes about 5 s, and the ``grid``
run about 17 s because it places both levels again.

The crossings check of sign-off passed on the top's stitched layout after its clock tree, with the other checks left
out (8 of 8 items).

Four-state check
----------------

``tools/xcheck.sh`` simulates the top RTL in ``tests/xcheck/xcheck_tb.sv`` in four states. All inputs are X, or random
with the resets and test pins X, for 20 ``clk`` cycles while the clocks run. Then ``test_mode`` and ``scan_en`` go to
0 and each reset is asserted for exactly its minimum length: ``rst_n`` and ``axi_aresetn`` for 4 cycles of their
clocks, and ``trst_n`` for 4 ``tck`` cycles. From the release of the last reset to the end of the run, the bench checks
at every falling edge of ``clk`` that none of these outputs is X:

- ``beam_valid``, ``irq`` and ``tdo``
- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``

The bench then writes every word of both tables over AXI4-Lite (seed 0xFF00, that is 255 samples, slope 0, and every
weight 0x8000), while a sample with a trigger arrives every 5 cycles. It resets the core again for 4 cycles, starts the
ARM write in the first ``axi_aclk`` cycle after ``rst_n`` is released, and reads STATUS. From the first ``beam_valid`` of that line
on, ``beam_data`` must never be X. The run ends after 64 beam samples, or fails if none comes within 60,000 cycles.

.. list-table:: Four-state check results
   :header-rows: 1

   * - Case
     - Inputs before reset
     - Expected
     - Result
     - Simulation time
   * - ``x_start``
     - X
     - pass
     - pass, first beam 1380 cycles after ``rst_n``
     - 0.8 s
   * - ``random_start``
     - random
     - pass
     - pass, first beam 1380 cycles after ``rst_n``
     - 0.5 s
   * - ``no_reset`` (``+skip_reset``)
     - X, and no reset asserted
     - fail
     - fails: ``beam_valid x, irq x`` from the first check on
     - 4.4 s
   * - ``gates_x_start`` (``tools/xcheck.sh gates``)
     - X, on the flow's stitched netlists in functional mode
     - pass
     - pass
     - 2.0 s

``no_reset`` is the negative run. Without its resets the design must stay X, so the bench has to report it as failed,
and the script passes only when it does. ``tools/xcheck.sh`` runs the RTL cases, and ``tools/xcheck.sh rtl gates``
adds the netlist case, which needs the netlists that ``tools/scan_shift.sh`` writes.

Weighted transition metric
--------------------------

Shifting a vector into a chain toggles flops, and the weighted transition metric of *Reduction of Testing Power with
Pulsed Scan Flip-flop for Scan Based Testing*, section V, estimates how many. For a chain of m flops and a vector
b\ :sub:`1` to b\ :sub:`m`, with b\ :sub:`1` scanned in first:

.. math::

   \mathrm{WTM} = \sum_{i=1}^{m-1} (m - i)\,(b_i \oplus b_{i+1})

A transition between b\ :sub:`i` and b\ :sub:`i+1` enters the chain at the i-th shift and passes through m − i flops
before the vector is loaded, hence the weight. The largest value, m(m − 1)/2, belongs to an alternating vector, in
which every neighbouring pair differs. The normalized WTM divides by that largest value, so it lies between 0 and 1 for
any chain length and the chains of both levels can be compared and summed. A chain's figure adds the WTM of its vectors
and divides by the number of vectors times m(m − 1)/2. The total does the same over all chains. Only the transitions of
loading are counted, not those of the response shifted out at the same time.

``scripts/wtm.py`` reads the pattern files of the shift test and prints the figures for each chain, for each kind of
vector and in total. The figures below come from ``python3 scripts/wtm.py build/power/shift/rxbf_top/patterns.txt``,
which the shift power run of the final layouts of commit 365a25d wrote, and which holds all 21 chains of the top.

.. list-table:: WTM of the shift patterns
   :header-rows: 1

   * - Chains
     - WTM
     - Largest
     - Normalized
   * - Each partition chain (0 to 15)
     - 1,230,191 to 1,283,208
     - 3,780,018
     - 0.325 to 0.340
   * - 16, 17, 18 (``clk``)
     - 208,272, 215,050, 209,821
     - 633,420
     - 0.329, 0.340, 0.331
   * - 19 (``axi_aclk``)
     - 8,683
     - 25,116
     - 0.346
   * - 20 (``tck``)
     - 21,152
     - 63,510
     - 0.333
   * - All 21 chains
     - 20,956,142
     - 62,469,174
     - 0.336

.. list-table:: WTM by vector, all chains
   :header-rows: 1

   * - Vector
     - Normalized WTM
   * - Pseudo-random (two a chain)
     - 0.506
   * - All zeros, all ones
     - 0
   * - Zeros then ones
     - 0.001
   * - Alternating
     - 1.000

The random vectors sit near the expected 0.5, and the alternating vector sets the worst case that the shift test
reaches. A file that does not follow the pattern format (a line that is neither a chain nor a vector, a vector of other
length than its chain, a character other than 0 and 1, a chain without vectors) ends the script with exit code 1.
``tests/scan/wtm_expect_fail.sh`` runs it on ``tests/scan/wtm_bad.txt``, whose second vector is one bit short, and
passes only if it fails.

What is not covered
-------------------

- The shift test runs without timing. Hold on the shift paths and the skew between the ``clk`` and ``axi_aclk`` trees
  in shift mode are left to static timing in the ``shift`` mode.
- No capture cycle is simulated, so whether each flop's captured value reaches ``scan_out`` is not tested. No test
  patterns for faults have been generated.
- The chains of the routed top have not been simulated, because the top has not been routed yet.
- The four-state check covers one reset order and one arming time, at the bench's clock phases.
- The script's path that adds a new port buffer, where synthesis left a tie directly on a ``scan_out`` port, has not
  run on these netlists.
