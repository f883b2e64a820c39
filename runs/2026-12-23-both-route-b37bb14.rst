Both levels through routing, split scan_en budget and trimmed SRAM clocks
=========================================================================

Run ``2026-12-23-both-route-b37bb14`` rebuilt both levels from synthesis to GDS (``make THREADS=8 gds images``, 1 minute
24 seconds) after two changes that the run before it called for:

- The flat check of run 2026-12-23-both-route-84311e2 missed setup by 0.124 ns on ``scan_en`` into partition 2, since
  each level bounded ``scan_en`` to a whole period. The partition's functional constraints now bound it to half a
  period from the partition's pin (commit d511ef7). The partition's ``scan_en`` tree came out faster, and the same
  path now has 0.759 ns to spare flat.
- With the new partition views, the top's two table SRAMs ``u_apod0`` and ``u_delay0`` led their registers by 0.600 and
  0.637 ns after routing, against the plan's 0.5 ns and a limit of 0.6 ns, since no tree net within reach arrived
  near the wanted time. The clock-pin step now keeps searching until it is within a fifth of the window, and puts a
  trim buffer beside a pin that stays early, kept only if it lands closer (commit b37bb14). Both SRAMs took one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS, slow / fast (ns)
     - 0.303 / 1.876
     - 0.429 / 2.313
   * - Hold WNS, slow / fast (ns)
     - 0.327 / 0.119
     - 0.262 / 0.101
   * - TNS (ns)
     - 0
     - 0
   * - Gcells over the reserve at global routing
     - 13
     - 19
   * - Router DRC violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Cell area without fillers (um2)
     - 554,780
     - 177,129
   * - SRAM lead, slow (ns), flat
     - 0.460 to 0.510
     - 0.419 to 0.532

The project's checks on the final databases (``make flat-timing clock-skew``) passed every item, in both modes at both
corners; their tables are in *Proustite-RXBF timing*, section Latest results:

.. code-block:: text

   flat timing func slow: every item passed     setup WNS 0.303 ns, hold WNS 0.262 ns
   flat timing func fast: every item passed     setup WNS 2.330 ns, hold WNS 0.101 ns
   flat timing shift slow: every item passed    setup WNS 8.549 ns, hold WNS 0.262 ns
   flat timing shift fast: every item passed    setup WNS 9.279 ns, hold WNS 0.101 ns
   PASS  setup into u_part3      0.759  path delay   scan_en -> u_part3/fifo[2].echo_fifo.write_word[40]$_DFFE_PP_/SCE
   PASS  clk to axi_aclk skew    worst -0.278 ns over 246 register pairs, limit 0.3 ns
   PASS  register skew           0.428 ns over 19348 registers, limit 0.7 ns                        (slow)
   PASS  SRAM clock lead         20 SRAMs 0.419 to 0.532 ns ahead of their level's registers         (slow)
   PASS  register skew           0.177 ns over 19348 registers, limit 0.7 ns                        (fast)

The ``clk`` to ``axi_aclk`` pair in ``func`` at the slow corner moved from within 0.06 ns to -0.278 ns (the handshake
reset synchronizer against the AXI write response), because the top's tree changed with the new views. It passes, with
0.022 ns to spare, and is a weakness to watch.

On the same databases the flow gate, equivalence of both levels (partition proof 142 s), the scan shift through all 25
chains, the four-state checks, the early sign-off checks and the floorplan check passed (``make flow-gate equiv
scan-shift xcheck early check-floorplan``, 3 minutes 45 seconds).
