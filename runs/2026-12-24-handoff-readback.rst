Hand-off views and their read-back, 2026-12-24
==============================================

``make views`` wrote the hand-off views of both levels into ``build/handoff/LEVEL/`` from the final layouts in
``build/layout`` (partition ``final.odb`` sha256 7c1209e4, top 97bf2be8). ``make handoff-readback`` then read the top's
views back as the chip would, and ``make check-handoff`` fed the checks bad views. All three passed. Every figure below
comes from these runs. The model's slacks rest on the top's timing view, so they are estimates.

Hand-off views
--------------

Each level's folder holds a ``MANIFEST.txt`` with each file's sha256 and what made it.

.. list-table::
   :header-rows: 1

   * - File
     - Partition
     - Top
   * - ``LEVEL.gds``, copy of the merged ``final.gds``
     - 41.4 MB
     - 58.8 MB
   * - ``LEVEL.lef``
     - 636 signal pins, VDD and VSS on TopMetal1 straps (15 each)
     - 425 signal pins (Metal2 115, Metal3 251, Metal4 59), VDD and VSS as six TopMetal2 taps each
   * - ``LEVEL_{slow,typ,fast}.lib``, functional mode
     - 2.1 MB each
     - 1.5 MB each, 425 pins in 13 buses and scalars, clocks ``clk``, ``axi_aclk`` and ``tck``
   * - ``LEVEL.v``, for simulation and equivalence
     - 33,541 cells
     - 11,108 cells
   * - ``LEVEL_lvs.v``, every cell with supply pins
     - 72,366 cells
     - 58,706 cells
   * - ``LEVEL_{slow,typ,fast}.spef``
     - 34,102 nets
     - 12,575 nets
   * - ``LEVEL_{func,shift}.sdc``
     - 22 and 21 constraints
     - 48 and 49 constraints

The simulation netlist leaves out the fill cells and the antenna diodes (``sg13g2_antennanp``), which have no logic.
Tie cells and delay cells stay in it.

The top's abstract obstructs the layers as follows. Metal1 to Metal5 are laid over 78 to 87% of the block, with
little but slivers between the shapes, so each of them is obstructed whole. Metal2 to Metal4 leave a window of the
layer's spacing around each signal pin. TopMetal1 (24% laid) and TopMetal2 (32% laid) are obstructed under their shapes
alone, so the chip can route over the block between the straps. The twelve taps are cut out of their straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Laid (%)
     - Obstruction
   * - Metal1, Metal5
     - 87.0, 78.4
     - whole block, 1 rectangle
   * - Metal2, Metal3, Metal4
     - 85.3, 86.3, 85.0
     - whole block less the pin windows, 117, 503 and 61 rectangles
   * - TopMetal1
     - 24.3
     - the shapes, 1,322 rectangles
   * - TopMetal2
     - 32.2
     - the straps less the taps, 62 rectangles

The SPEF is the flow's extraction (``extract_corner_parasitics``, with the kit's nominal rules and the couplings
grounded), with the capacitance scaled by 1.12 at slow, 1.0 at typ and 0.88 at fast. The factors are the sign-off's.
``signoff help timing`` gives the IHP rules as "about 11% from nominal", and the ``corners`` check of its runs notes the
exact factors: "IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88". Its
wire capacitance on the top in its last run was 274.40, 245.00 and 215.60 pF, in the same ratios. The flow's rules file
is byte for byte the kit's file that the sign-off reads. The top's nominal extraction from ``final.odb`` equals the
flow's ``final.spef`` except for the spelling of ``*C_UNIT``. The partition's differs from its ``final.spef``, which the
final stage wrote from the ECO database, on 9 of 34,102 nets, by at most 0.09% in a resistance or capacitance. Each SPEF
names its factor and its source in a comment under its first line. The SPEF rule reads each file back into the timer,
and all six read without a warning. OpenROAD read the top's slow file without a warning too, in a session run by hand.

Each SDC was written from the project's SDC on the final layout, with the three corners loaded. The reference
registers that ``at_mean_arrival`` picks are then one for each clock at every corner. The values are resolved, and each
group keeps the comments of its source, so each exception keeps its reason. Nothing is sourced and no environment
variable is read. Read back in a session of its own, each file gave no warning and the same port slacks as the
project's SDC at each corner (2,457 and 2,451 timed port checks at the top, 3,801 and 3,798 at the partition, worst
difference 0.0000 ns).

Read-back of the top
--------------------

For each corner, two sessions of the timer ran.

- The flow: ``load_stage rxbf_top final CORNER`` with the functional SDC. It wrote each port's worst setup and hold
  slack, the early and late clock arrival at each reference register, and the reconvergence credit of each output path.
- The chip: the technology LEF, the cell LEF and the top's hand-off LEF, and no SRAM or partition LEF. It built a chip
  netlist with one ``rxbf_top`` whose 425 pins go to chip ports of the same names, and a die 100.32 um and 102.06 um
  larger on each side. ``place_macro`` placed the block and ``check_placement`` was clean. The timer read the cell
  Liberty, for the port driver, and the top's Liberty at the corner. It then read the hand-off functional SDC, with each
  of its 26 port budgets moved onto the chip's port by the reference register's arrival.

The checker found the LEF equal to the final DEF: the size equals the die, and each of the 425 signal pins has the
same direction, layer and shape. Each rail has six TopMetal2 taps at the DEF's boxes, VDD ``USE POWER`` and VSS
``USE GROUND``. No obstruction lies over a pin of its layer, each signal pin reaches the edge, and a free TopMetal2 path
at least 2 um wide leads from each tap to the edge. The Liberty at each corner has the LEF's pins, directions and 13
bus widths and ranges, VDD and VSS, and exactly the SDC's three clock pins marked as clocks.

.. list-table:: Model against the flow, port slack (ns)
   :header-rows: 1

   * - Corner
     - Inputs: worst difference
     - Outputs: worst difference
     - Outputs: worst left after the credit
     - Outputs over 0.05 ns
     - Largest credit
   * - slow
     - +0.018 (``adc_valid`` hold)
     - -0.490 (``s_axi_rvalid`` setup)
     - 0.009
     - 164 of 178
     - 0.483
   * - typ
     - +0.016 (``adc_valid`` hold)
     - -0.304 (``s_axi_rdata[22]`` setup)
     - 0.006
     - 164 of 178
     - 0.302
   * - fast
     - -0.012 (``adc_valid`` setup)
     - -0.200 (``s_axi_arready`` setup)
     - 0.005
     - 142 of 178
     - 0.199

No input with a clock budget differed by more than 0.05 ns (638 checks a corner). Every output reads worse in the model
than in the flow, by the credit that the flow's timer gives each output path for the clock path it shares with its
reference register. That credit is 0.098 ns on ``beam_*`` and up to 0.483 ns at slow on the AXI4-Lite outputs, whose
path runs through the delay cells at the ``axi_aclk`` port. The model can't carry it, because its clock-to-output
arcs start at the block's clock pin. The checker therefore requires each output to agree within 0.05 ns once the credit
is added back. Timed through the model with the hand-off budgets, 21 to 35 AXI4-Lite outputs read a negative hold
slack at each corner (down to -0.059 ns at fast on ``s_axi_rdata[11]``), where the flow reads at least 0.13 ns. This
is the missing credit and not a failing path. The known gap between the flow and the sign-off on the same kind of
port (up to 0.37 ns) was not measured here: the sign-off's top run on disk is of an earlier layout (58,763 components
against 58,706), and no sign-off run was started. The credit depends on which register is the reference. On the
earlier layout the sign-off took ``u_regs.range_flags[56]`` for ``clk`` at slow, and on this one the flow takes
``u_sequencer.apod1_address[6]``. Whether the choice explains the gap was not tested.

.. list-table:: Ports bounded by ``set_max_delay -ignore_clock_latency`` alone, setup slack (ns)
   :header-rows: 1

   * - Port
     - Flow slow
     - Model slow
     - Flow fast
     - Model fast
   * - ``rst_n``
     - 5.924
     - 10.494
     - 6.373
     - 8.288
   * - ``scan_en``
     - 1.355
     - 4.039
     - 4.488
     - 5.628
   * - ``trst_n``
     - 49.147
     - 49.577
     - 49.684
     - 49.865

On these three ports the model is too optimistic by about the capture clock's insertion delay, because the view folds
the insertion into its arcs and the bound leaves clock latency out. The checker lists them as not judged by the model.
You must judge these bounds by flat timing with the hand-off netlist, SPEF and SDC.

What failed or was not checked
------------------------------

- Nothing failed. ``make check-handoff`` passed: the read-back failed on a LEF with pin ``irq`` removed and a VDD tap
  moved by 60 um, on Metal3 obstructed over its pins, on a Liberty with ``irq`` renamed or cut short, and on a model
  0.2 ns too good on one input or with an unreadable slack, and on a chip session log with a warning. The SDC check
  failed on a file that sources another and on a reading with one port slack 0.01 ns off.
- The hand-off SDC names one reference register for each clock at all corners. A single-corner session picks its own,
  and the port slacks then differ by up to 0.072 ns at slow, 0.035 ns at typ and 0.141 ns at fast (39 checks over
  0.05 ns at fast).
- ``write_timing_model`` leaves out exceptions with ``-to`` (the ``tck`` and ``clk`` crossing bounds) and warns that
  the model may be too tight there.
- The partition's views were copied and not read back as a macro. Its abstract obstructs Metal2 to Metal4 whole, over
  all 636 of its signal pins. The top's router reached them, but the read-back's pin check, run once on it by hand,
  fails on every one of them.
- Only the functional mode was read back through the model, because the timing views are of that mode.
- The pin and tap access was checked on the shapes. No chip router was run against the abstract.
- The GDS and the LVS netlist were not run through DRC or LVS, and the simulation netlist was neither simulated nor
  checked for equivalence.
- The SPEF was not compared with the sign-off's own extraction.
