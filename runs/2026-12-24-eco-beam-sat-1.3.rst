BEAM_SAT on the release 1.3 top, 2026-12-24
===========================================

``make eco-metal`` mapped the patch in ``eco/`` (BEAM_SAT in EVENTS and IRQ_ENABLE bit 6) onto the spare cells of the
release 1.3 top (flow of commit 8b53bc7), and ``make eco-metal-signoff``'s steps signed the copy off. The patch
applied unchanged to the gated RTL, since it touches the output stage, the register file and the top, which the clock
gates of release 1.3 leave alone.

Mapping
-------

The first try stopped on the first register file net that the script finds by instance:

.. code-block:: text

   Error: beam_sat.tcl, 187 beam_sat: u_regs._1980_ is sg13g2_xnor2_1, not sg13g2_o21ai_1

The top was synthesized again with the sequencer's new gates, so the register file's cells were numbered anew. The
nets were found again by their roles on the new final netlist (commit e8b2350): the keep terms of EVENTS and
IRQ_ENABLE at the o21ai cells whose ``B1`` are ``events[5]`` and the ``irq_enable[5]`` hold (``u_regs._1961_`` A2 and
``u_regs._1977_`` A1), the two read selects at the a22oi cells with ``events[5]`` and ``irq_enable[5]``
(``_1494_`` A1, ``_1499_`` B2), and bit 6 of the read data, the and3 ``_1520_`` that feeds ``axi_read_data[6]`` and
``tap_read_data[6]`` through ``_1522_`` and ``_2438_``. The output stage's cells kept their names and roles.

The spare flip-flops of release 1.3 are clocked through their cluster's gate, which is held open, so they are clocked
and scanned as before and the script takes them as it did.

.. code-block:: text

   beam_sat: 23 spares used (3 flip-flops, 7 buffers, 13 gates, clusters 4, 5, 11, 12, 21, 23, 27, 29, 32)
   beam_sat: 53 nets rerouted
   beam_sat: slow max worst slack 0.321 ns     (flow timer)
   beam_sat: fast min worst slack 0.103 ns
   eco layers: 58823 cells, 0 added, 0 removed, 0 changed in master or place
   eco layers: layers changed: Metal1 (150 shapes), Metal2 (447), Metal3 (384), Metal4 (192), Metal5 (60),
               Via1 (150), Via2 (186), Via3 (108), Via4 (84)
   eco layers: PASS, every cell as in the base layout

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run (in the copy under ``build/eco/beam_sat``)
     - Verdict
     - Time
   * - ``signoff run signoff/rxbf_partition.toml``
     - SIGNOFF PASS, 29 checks (the partition byte for byte release 1.3's)
     - 23 min 30 s at ``-j 4``, beside other runs
   * - ``signoff run signoff/rxbf_top_eco.toml --record``
     - SIGNOFF PASS, 30 checks, recorded as ``rxbf_top-eco``; frozen 10 of 10 items (every cell, the fill and
       TopVia1 to TopMetal2 held); setup +0.364 ns, hold +0.102 ns, 145.02 mW
     - 15 min 20 s at ``-j 12``
   * - ``signoff run signoff/rxbf_top_eco.toml --release``
     - SIGNOFF PASS, 31 checks (extra DRC rules and density left out by the command at this size)
     - 7 min 55 s at ``-j 12``
   * - scan shift of the changed top
     - pass: every chain of both levels shifts, and the cut chain fails as it must
     -

The worst setup path of the changed top, +0.364 ns at slow, is the core reset from ``u_core_reset.stage2`` to
``u_part1``'s ``rst_n`` pin (+0.65 ns on the base layout): the new flip-flops' resets hang on that reset net, whose
wire the change rerouted. It is above zero, the bar of the change's configuration, but under the +0.50 ns that the base
layout holds.

The copy's record of the partition was that of the release's sign-off run; a copy taken by ``git archive`` before that
record was committed would have failed the partition's ``record`` check, so the record file was copied in.
