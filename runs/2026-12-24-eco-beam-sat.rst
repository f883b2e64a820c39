BEAM_SAT in metal alone, 2026-12-24, on the release 1.2 top (layouts of commit 620f9d2)
=======================================================================================

EVENTS bit 6 BEAM_SAT and IRQ_ENABLE bit 6 were mapped onto the spare cells of the top's final layout by
``eco/beam_sat.tcl``, in a copy of the repository with the patch ``eco/beam_sat.patch`` applied (``make eco-metal``).
The patched RTL adds three registers: ``u_output_stage.beam_clamp`` (set in the cycle after a valid sum that the
output stage clamps), ``u_regs.events[6]`` and ``u_regs.irq_enable[6]``.

Mapping
-------

The clamp is the rounding carry into bit 23 with the sign clear, found on the output stage's ``_256_`` cell, so a
NAND2 and a NOR2 with the sum's valid make the new flag's next state, and a spare flip-flop near the output stage holds
it. The flag then crosses 2.5 mm of the east column and the north strip to the register file through five spare
buffers taken every 450 um of the way. In the register file the sticky bit and the enable copy bits 5's own logic:
the clear enable of EVENTS (``_1966_``/A1), the write enable of IRQ_ENABLE (``_1980_``/A1), the select of each word
in the read data (``_1564_``/A2, ``_1562_``/B2), and an AOI21 with an inverter in front of ``irq``. The read data's bit
6 goes through an AOI22, a NAND2 and an inverter onto the A1 pins of the AXI and TAP read holding gates. Each new flip-flop
takes the least loaded reset net of its unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 22: 3 flip-flops, 6 buffers, 4 NAND2, 1 NOR2, 3 OAI21, 1 AOI21, 1 AOI22, 3 inverters
   * - Clusters drawn on
     - 14, 34 and 35 at the register file, 23 at the output stage, 16 to 27 along the way
   * - Nets rerouted
     - 52 listed by the script (53 by the sign-off, which also counts a tie net left with no load)
   * - Layers changed
     - Metal1 to Metal5, Via1 to Via4; TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (``scripts/eco_layers.py`` and the sign-off's ``frozen``)
   * - Router violations, antenna violations
     - 0, 0
   * - Worst new setup path (flow timer, slow)
     - +0.82 ns, ``u_regs.address[2]`` to ``u_regs.axi_read_data[6]`` through ``beam_sat_read_bit6_n``
   * - Worst new hold path (flow timer, fast)
     - +0.29 ns, ``spare_14_sdfrbpq_1_1`` (``events[6]``) to ``u_regs.irq``

First sign-off of the copy
--------------------------

The first whole sign-off of the changed top (``signoff/rxbf_top_eco.toml``, 17 min 28 s) ran before the testbench
side of the patch was in and before two fixes of the mapping:

.. code-block:: text

   SIGNOFF FAIL rxbf_top-eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, electrical, levels, record
   frozen  ports, pins, pin_order, outline, placement, base_layers, layer/TopVia1 .. layer/TopMetal2: 0 changes
   equiv   1621 of 1621 registers' next states proved equal to the synthesised netlist
   rtl     1621 of 1621 registers' next states proved equal to the RTL
   slack   setup/func/slow +0.80397 ns, hold/func/fast +0.11293 ns
   ir      drop/VDD 0.53475 % (at most 1.12)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer2981/X 9 (at most 8), u_regs._1968_/X 9 (at most 8)
   fail rxbf_partition: build/signoff/rxbf_partition/report.json says PASS, but changed since: rtl/rxbf_regs.v, ...

- bench, coverage, mutants and gatesim: the testbench of the copy was release 1.2's, whose register cases expect bit 6
  to read 0, so ``registers`` and ``saturation`` failed on the new bit, as they must.
- electrical: two nets went to a fanout of 9. The mapping now gives a full net's new loads a spare buffer and takes
  the least loaded reset net (commit 98be3e8); the layout that it makes has no net over 8.
- levels: the partition's verdict was copied in, but its sign-off reads every RTL file, so it is taken again in the
  copy (commit 9273516).
- record: the changed top had no recorded figures; ``make eco-metal-signoff`` now records them.

``placement``, ``base_layers`` and the four top layers held, and the proofs and the timing passed.

Second sign-off of the copy
---------------------------

With the fixes and the patch's whole testbench side (commit ce4d553), ``make eco-metal`` made the copy again and the
mapping gave the same spares, now 22 with the tap buffer, and 0 router and antenna violations. The partition was
signed off in the copy on its unchanged layout, SIGNOFF PASS with 29 checks (18 min 27 s). A run of the changed top
that started before the partition's had finished failed only its LVS item on the partition (``nothing shows that this
macro is clean``), because the partition's verdict was not written yet, and was stopped. The top was then run again
alone:

.. code-block:: text

   SIGNOFF PASS rxbf_top-eco: 30 passed; not applicable: lock, rebuilt, faults, record
   frozen  ports, pins, pin_order, outline, placement, base_layers, layer/TopVia1 .. layer/TopMetal2: 0 changes
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 53
   equiv, rtl  1621 of 1621 registers proved equal to the patched synthesis and RTL
   slack   setup/func/slow +0.80398 ns, hold/func/fast +0.11365 ns, setup/shift/slow +8.0458 ns, hold/shift/fast +0.11365 ns
   ir      0.53475 % (at most 1.12); power 177.83 mW; skew 0.215 ns
   mutants 30 of 30 and 20 of 20 caught

The run took 14 min 53 s at ``-j 12`` and recorded its figures as ``rxbf_top-eco`` in ``runs/signoff.csv``. Setup,
hold, drop and power are those of the base layout within 0.002 ns and 0.01 mW, since the new paths are short of the
worst ones (flow timer: +0.82 ns setup, +0.29 ns hold).

The testbench side of the patch passes on the patched RTL (bench 17 of 17, mutants 30 of 30 and 20 of 20) and fails on
the unpatched RTL (``registers`` and ``saturation,beam_sat``). The sign-off allows at most 12 bench runs, so the new
case runs in the twelfth run with ``saturation``. The clear racing a clamp is checked by the testbench itself, which
times 44 write-1-to-clear attempts against clamps 21 cycles apart; two landed in the cycle of a clamp and left the bit
set.

The scan shift of the changed top (``tools/scan_shift.sh`` in the copy) passes on all 21 chains. The three flip-flops
taken into the change are scan flops of the top's ``clk`` chains, so they are scanned, and the chains kept their
lengths (490 flops each).

After the sign-off, the mapping script was rewritten with one procedure for each spare gate and one for each flip-flop
(commit 03b9f13). Run again on the same base layout, it gave a final DEF and netlist equal byte for byte to the
signed-off ones, so the sign-off above stands for the script as committed.
