First synthesis and placement, 2026-12-23, commit 7c987c3
=========================================================

The first synthesis of both levels at four lanes set the outline. Synthesis at the slow corner gave 27,246 cells and four
SRAMs for the partition and 5,219 cells and four SRAMs for the top's own logic (unit figures in *Proustite-RXBF
specification*, section *Size*). The partition came within 3% of its estimate of 28,000 cells, so ``LANES`` stays at 4.
The top came to about a quarter of its estimate of 20,000, since its units are control blocks and its tables are SRAM.

With the flops counted at their scan size, the partition needs 1.410 mm2 at 62%, and the top's own logic 0.649 mm2 at 64%.
A 3:1 die of the summed area (6.29 mm2) cannot hold four partitions in a row, so the die was made the smallest 3:1
rectangle that does: 4468.3 x 1489.3 um (6.655 mm2), with the top at 41.0% of its own area. That misses the top's starting
utilization of 64%. The target was not relaxed, and the miss is listed.

.. list-table:: Placement at the slow corner, scan flops in, OCV and uncertainty from the SDC
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - Partition
     - +0.629
     - 0
     - ``delay_accum.run_line[13]`` to ``cascade.slot_sum[26]``
   * - Top
     - +0.494
     - 0
     - ``u_sequencer.u_apod0`` read data to its pin register

Both levels were within 5% of the period at placement (no worse than -0.33 ns), so no RTL change was needed for timing.
The top's outline was later widened to route its north strip (see *Both levels through routing*).
