Clock gates of release 1.3, 2026-12-24
======================================

The registers that the release 1.2 power report showed clocked in every cycle while loading at most once a frame were
put behind ``rxbf_clock_gate`` in commit 3e2ccb3 (*Proustite-RXBF specification*, section *Clock gating*), with the
reason and the report named in the commit. This record follows the layouts that decided the flow's changes after it.
Every layout ran at 8 threads; powers come from ``signoff run --only power`` or a whole sign-off run on the final
layout, at the typical corner without glitches.

First gated layout
------------------

The locked testbenches passed unchanged on the gated RTL (top 17 of 17, partition bench 4 of 4), and synthesis gave
24,681 cells a partition (27,246 before) and 4,828 for the top's own logic (5,219). Both levels were laid out on the
flow of release 1.2:

.. code-block:: text

   partition power_mw=32.347   (release 1.2: 40.437)   clock 4.811, sequential 12.308
   top's own cells 15.127 mW   (release 1.2: 16.078)
   partition setup_slack_ns=0.23884 hold_slack_ns=0.1083   (signoff --only slack)
   worst setup: part_index[1] -> fifo[0].echo_fifo.sram_address[7], then lane[0] product1[23] at +0.265 ns

Two faults were read from it. The plan sizes the outline from the synthesized areas, so the smaller netlist shrank the
partition to 1081.44 x 1273.86 um and the die to 4524.96 x 1508.22 um, and the partition's TopMetal1 straps moved to a
73.44 um pitch: the partition's ``ir`` check then failed, since its feed points from the top no longer lay on a strap.
And the partition's setup fell under the 0.30 ns that it holds, because the repairs stop at zero slack while the flow's
timer reads up to 0.11 ns worse than the sign-off.

Outline held and setup margin
-----------------------------

The plan now takes release 1.2's outline, grid pitch and west column from the settings, and the repairs after the tree
and on the global routes aim for 0.3 ns of setup (commit 7f3fb40). On that layout the partition's whole sign-off passed
every check but ``record``:

.. code-block:: text

   setup_slack_ns=0.53512 hold_slack_ns=0.095032 power_mw=33.048 cell_area_um2=5.5352e+05
   SIGNOFF FAIL rxbf_partition (not signed off): 29 passed; failed: record

The margin cost 0.7 mW a partition and 3,300 um2 of larger cells against the first gated layout.

Pins held
---------

With the spare cells of commit 1fe36b8 the layouts passed the clock trial (6 and 3 gcells over) and the partition's
sign-off (SIGNOFF PASS, 33.154 mW, setup +0.447 ns, hold +0.09995 ns), but the frozen check against release 1.2 failed
at both levels:

.. code-block:: text

   rxbf_partition-frozen  fail pins: 111 changes: coef_channel[0] (was Metal2 959.42 1288.26 959.62 1288.98,
                          is Metal4 840.38 1288.26 840.58 1288.98) ...
   rxbf_top-frozen        fail pins: 391 changes: adc_data[0] (was Metal3 0.0 658.04 0.72 658.24,
                          is Metal3 0.0 661.4 0.72 661.6) ...

The pin placer assigns the north pins of the partition and the west and north pins of the top by the netlist, which
the gates had changed. ``scripts/release_pins.py`` now writes each level's signal pins from release 1.2's final DEF as
``place_pin`` commands (``flow/pins``), and each floorplan places them after its own pin placement (commit df30a15).
The frozen check then passed 4 of 4 items at both levels, and the layouts of df30a15 are release 1.3's.

.. list-table:: The partition through these steps, sign-off figures
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
   * - Release 1.2
     - 40.437
     - +0.315
     - +0.088
     - 572,788
   * - First gated layout (3e2ccb3)
     - 32.347
     - +0.239
     - +0.108
     - 550,170 (flow)
   * - Outline held, margin 0.3 ns (7f3fb40)
     - 33.048
     - +0.535
     - +0.095
     - 553,515
   * - Spares laid out again (1fe36b8)
     - 33.154
     - +0.447
     - +0.09995
     - 549,021
   * - Pins held, release 1.3 (df30a15)
     - 32.388
     - +0.486
     - +0.100
     - 547,615

The last two layouts differ only in where the pins sit, yet their power differs by 0.77 mW, so a single layout's power
carries about that much placement noise. The partition's hold stays within 0.01 ns of the +0.09 ns that it holds.
