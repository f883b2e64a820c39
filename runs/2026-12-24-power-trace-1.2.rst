Workload power of releases 1.1 and 1.2 traced, 2026-12-24
=========================================================

Release 1.2 draws 177.83 mW under the virus against 170.61 mW at release 1.1. This record places the 7.22 mW and
gives the gated share of the registers, before any change was made for it. The release 1.2 figures come from the
sign-off runs 2026-12-24-partition-signoff-620f9d2 and 2026-12-24-top-signoff-620f9d2. Release 1.1 was rebuilt from
its commit (``make release-1.1``, partition DEF as released) and its power taken again with ``signoff run --only power``
at each level (run 2026-12-24-power-1.1, figures 38.864 and 15.152 mW, equal to the released ones). The tables come
from ``scripts/power_split.py``, which adds up the sign-off's power of each instance by unit and kind of cell, and
``scripts/gated_share.py``, which divides the clock pin activity of each register by that of its clock port. Both
read what the sign-off wrote and fail on a missing, short or unparsed report (``make check-power``).

Where the 7.22 mW went
----------------------

.. list-table::
   :header-rows: 1

   * - Level, group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Change (mW)
   * - Partition, clock network
     - 6.485
     - 7.488
     - +1.003
   * - Partition, sequential
     - 17.233
     - 17.774
     - +0.541
   * - Partition, combinational
     - 5.723
     - 5.750
     - +0.027
   * - Partition, SRAMs
     - 9.424
     - 9.424
     - 0
   * - Partition, leakage
     - 0.008
     - 0.008
     - 0
   * - Partition, whole
     - 38.864
     - 40.437
     - +1.573
   * - Top's own cells, clock network
     - 4.282
     - 4.587
     - +0.305
   * - Top's own cells, sequential
     - 9.387
     - 9.977
     - +0.590
   * - Top's own cells, combinational and SRAMs
     - 1.483
     - 1.514
     - +0.031
   * - Block (four partitions and the top)
     - 170.61
     - 177.83
     - +7.22

By unit, every functional unit of both levels moved by less than 0.04 mW. The rise lies in two places:

- The spare flip-flops, 88 a partition and 90 at the top, are clocked in every cycle and load nothing. Each draws
  6.4 to 6.9 uW at the typical corner (0.586 mW a partition, 0.590 mW at the top, 2.93 mW for the block), which is
  the internal power of its clock pin. The earlier estimate of about 0.06 mW a level took the clock pin's capacitance
  alone and left out the cell's internal power, which is a hundred times larger.
- The partition's clock tree grew from 989 to 1,162 buffers and inverters, and its power from 6.375 to 7.377 mW
  (+1.002 mW, 4.01 mW for four). The spare sinks lie on a 250 um grid over the whole core, away from the register
  groups, so the tree reaches them with branches of their own: 43 more buf_8, 70 more buf_1 and buf_2, and 221 more
  inv_4 against 167 fewer inv_8. The top's tree changed size mix (339 to 323 cells) and drew 0.305 mW more.

Repair buffers and wire length moved by less than 0.2 mW at either level (the partition's own repair and hold cells
0.011 mW less, the top's 0.029 mW more).

Registers clocked in cycles that load nothing
---------------------------------------------

The workload keeps ``chan_in_valid`` at 1 for 28% of its cycles. The share of each unit's registers whose clock is
gated off, averaged over the cycles of the workload, on the release 1.2 layouts:

.. list-table::
   :header-rows: 1

   * - Level, unit
     - Registers
     - Gated share
     - Registers clocked in every cycle
   * - Partition, lanes
     - 1,156
     - 70.4%
     - 0
   * - Partition, tap window
     - 896
     - 94.1%
     - 0
   * - Partition, coefficient load
     - 840
     - 91.4%
     - 72
   * - Partition, delay accumulators
     - 765
     - 0%
     - 765
   * - Partition, echo FIFOs
     - 520
     - 0%
     - 520
   * - Partition, channel bus stage
     - 230
     - 0%
     - 230
   * - Partition, partition sum
     - 85
     - 0%
     - 85
   * - Partition, spare cells
     - 88
     - 0%
     - 88
   * - Partition, whole
     - 4,580
     - 52.9%
     - 1,760
   * - Top, sequencer
     - 560
     - 0%
     - 560
   * - Top, aligner
     - 461
     - 0%
     - 461
   * - Top, register file
     - 307
     - 48.8%
     - 157
   * - Top, JTAG TAP, AXI slave, output stage, resets and spares
     - 380
     - 0%
     - 380
   * - Top, whole
     - 1,708
     - 8.8%
     - 1,558

Release 1.1 gives the same shares without the spares (54.0% of 4,492 a partition, 9.3% of 1,618 at the top). The delay
accumulators are the largest group clocked in every cycle: 640 of their 765 registers (accumulator and active slope)
change at most once a frame, and the slopes only on a fill or zone frame, yet they drew 4.79 mW a partition. The echo
FIFO write words (224 a partition) load once a frame, the active weights in the lanes (256 a partition) only on a
switch, and the sequencer's table write data (152 registers) only while the host waits on a table.

Not traced here
---------------

The placement of the global-route overflow and the partition's worst hold endpoint have a record of their own
(*Spare cells: cost traced*). Glitch power is left out by the sign-off (its activity comes from a run without cell
delays), so these figures do not show it.
