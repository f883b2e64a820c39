Timer correlation with sign-off, 2026-12-23
===========================================

The flow's timer was compared with the sign-off's on the baseline layouts (flow of commit 1685676), as the sign-off's
whole runs of both levels timed them. ``make timer-correlation`` loads each final database as the final stage does (both
repair corners, ``read_constraints`` and ``time_with_tree extracted``). It then takes the 20 worst setup and the 20 worst
hold endpoints of the sign-off's endpoint table (``timing/MODE/CORNER/sta.tsv`` in the sign-off's run folder) and
compares them, endpoint and check by check. A difference above 2% of the capture clock's period fails, and so does a
missing or unreadable report, or a sign-off run of another DEF. ``make check-timer-correlation`` feeds it a changed, a
spoiled, a cut and a missing report and a run of another layout, and passes only when each one fails.

Cause
-----

Read with the sign-off's own SPEF, the flow's timer agreed within 0.005 ns on the partition and 0.015 ns on the top at
slow. The libraries, the SRAM views, the partition's timing views, the 5% derates, the uncertainty and the port drivers
and loads are the same on both sides, because both read the same SDC and files. The difference lay in the parasitics:

- Via resistance. ``setRC.tcl`` sets Via1 to Via4 to 2 ohm and TopVia1 and TopVia2 to 0.4 and 0.22 ohm for the
  estimates. It writes them into the database's cut layers, and the extraction then read them too. The sign-off extracts
  with the LEF's 20, 4 and 2.2 ohm. The top's nets came out with 789 kohm in all against the sign-off's 2,355 kohm, and
  the partition's with 1,273 against 5,844 kohm.
- Corner capacitance. The rules file is nominal only. The sign-off times slow with its capacitance times 1.12 and fast
  with 0.88, while the flow timed both corners on the nominal extraction.

The top's worst setup path (``u_core_reset.stage2`` to ``u_part0/rst_n`` at slow) shows both. Each long net there was
6 to 9% light, and the last wire into the partition pin took 0.007 ns against 0.017 ns.

.. list-table::
   :header-rows: 1

   * - Point (slow)
     - Sign-off
     - Flow before
     - Flow after
   * - Launch clock at ``u_core_reset.stage2/CLK`` (ns)
     - 3.891
     - 3.686
     - 3.916
   * - ``rebuffer2970/X`` load (fF), delay (ns)
     - 59.0, 0.144
     - 53.9, 0.139
     - 58.8, 0.144
   * - ``load_slew6206/X`` load (fF), delay (ns)
     - 35.9, 0.153
     - 33.3, 0.140
     - 36.3, 0.153
   * - Wire into ``u_part0/rst_n`` (ns)
     - 0.017
     - 0.007
     - 0.017
   * - Data arrival (ns)
     - 7.038
     - 6.743
     - 7.083
   * - Capture clock at ``u_part0/clk`` (ns)
     - 8.604
     - 8.467
     - 8.630
   * - Slack (ns)
     - 0.570
     - 0.729
     - 0.552

Fix
---

``read_libraries`` keeps the LEF's cut resistances, and ``read_constraints`` puts them back after ``setRC.tcl``, so every
later extraction in the session reads them. ``time_with_tree extracted`` extracts
once, writes the SPEF and reads it back for each corner with its capacitance scaled by ``corner_capacitance`` in
``flow/settings.tcl`` (1.12, 1.0 and 0.88, as the sign-off sets them). ``final.spef`` is still the nominal extraction.
The placement estimates do not read the cut resistance, so the clock-tree stage was unchanged. The global-route estimates
do.

Results
-------

Worst and mean absolute difference (ns), flow minus sign-off, over the 20 worst endpoints of each check. The limit is
0.133 ns for clk and 0.8 ns in shift mode. "Before" and "after" are the flow's settings on the baseline databases against
the baseline sign-off runs. "Rebuilt" is commit 1685676 with this change rebuilt (``make gds``), against
``signoff run --only slack`` of those layouts.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup before
     - Setup after
     - Setup rebuilt
     - Hold before
     - Hold after
     - Hold rebuilt
   * - partition, func, slow
     - 0.074 / 0.060
     - 0.110 / 0.074
     - 0.109 / 0.081
     - 0.051 / 0.013
     - 0.016 / 0.004
     - 0.016 / 0.008
   * - partition, func, fast
     - 0.019 / 0.010
     - 0.009 / 0.007
     - 0.016 / 0.009
     - 0.017 / 0.012
     - 0.004 / 0.001
     - 0.004 / 0.001
   * - partition, shift, slow
     - 0.074 / 0.060
     - 0.110 / 0.074
     - 0.109 / 0.081
     - 0.051 / 0.013
     - 0.016 / 0.004
     - 0.016 / 0.008
   * - partition, shift, fast
     - 0.019 / 0.010
     - 0.009 / 0.007
     - 0.016 / 0.009
     - 0.017 / 0.012
     - 0.004 / 0.001
     - 0.004 / 0.001
   * - top, func, slow
     - **0.159** / 0.021
     - 0.045 / 0.016
     - 0.020 / 0.007
     - 0.040 / 0.015
     - 0.017 / 0.008
     - 0.017 / 0.007
   * - top, func, fast
     - 0.039 / 0.029
     - 0.026 / 0.017
     - 0.016 / 0.011
     - 0.046 / 0.009
     - 0.025 / 0.003
     - 0.004 / 0.002
   * - top, shift, slow
     - 0.101 / 0.022
     - 0.045 / 0.019
     - 0.030 / 0.018
     - 0.040 / 0.015
     - 0.017 / 0.008
     - 0.017 / 0.007
   * - top, shift, fast
     - 0.039 / 0.019
     - 0.019 / 0.006
     - 0.012 / 0.006
     - 0.046 / 0.009
     - 0.025 / 0.003
     - 0.004 / 0.002

Before the change, the top's functional setup at slow failed on ``u_part0/rst_n`` (+0.159 ns, flow optimistic). The
partition's setup at slow is now 0.07 to 0.11 ns pessimistic. That is the extractors' own difference, with the via
resistance and the corners now alike: on the partition's nets below 5 fF the flow's extraction reads 11% more
capacitance than the sign-off's, and above 50 fF 0.6% less. On the multiplier path into
``lane[2].datapath.product3[19]`` that adds 2 to 4% of load at each of its 26 logic stages, and the arrival is 0.116 ns
late.

Effect on the repairs
---------------------

The rebuild of commit 1685676 without this change gave the baseline's final DEFs exactly, so the differences below are
the change's. The top's repairs also see the partition's new timing views.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - Partition, baseline
     - Partition, rebuilt
     - Top, baseline
     - Top, rebuilt
   * - Setup slack at global routing, slow (ns)
     - 0.331
     - 0.335
     - 0.665
     - 0.504
   * - Hold slack at global routing, fast (ns)
     - 0.068
     - 0.069
     - 0.085
     - 0.040
   * - Gcells over capacity
     - 13
     - 16
     - 13
     - 4
   * - Final setup slack, slow (ns)
     - 0.303
     - 0.152
     - 0.667
     - 0.509
   * - Final hold slack, fast (ns)
     - 0.119
     - 0.114
     - 0.121
     - 0.115
   * - Sign-off setup / hold slack (ns)
     - 0.256 / 0.105
     - 0.246 / 0.112
     - 0.570 / 0.117
     - 0.507 / 0.116
   * - Buffers and delay cells
     - 4,410
     - 4,135
     - 3,618
     - 3,275
   * - Cell area (um2)
     - 554,780
     - 552,822
     - 192,283
     - 187,141
   * - Router DRC violations
     - 0
     - 0
     - 0
     - 0

The partition ended with 263 fewer fanout buffers, and the top with 205 fewer hold buffers. The flow's final slack now lies
within 0.1 ns of the sign-off's at both levels, where before it read the partition 0.05 ns and the top 0.10 ns too well.

Final layouts
-------------

On the final layouts of commit 365a25d, against their own whole sign-off runs (2026-12-23-partition-signoff-365a25d and
2026-12-23-top-signoff-365a25d), ``make timer-correlation`` passed every level, mode and corner:

.. code-block:: text

   PASS  timer correlation rxbf_partition func slow: setup worst 0.110 mean 0.081 bias -0.081 ns, hold worst 0.012 mean 0.003 bias +0.002 ns
   PASS  timer correlation rxbf_partition func fast: setup worst 0.012 mean 0.006 bias -0.006 ns, hold worst 0.003 mean 0.001 bias +0.000 ns
   PASS  timer correlation rxbf_top func slow: setup worst 0.052 mean 0.011 bias -0.010 ns, hold worst 0.074 mean 0.042 bias -0.033 ns
   PASS  timer correlation rxbf_top func fast: setup worst 0.045 mean 0.030 bias -0.030 ns, hold worst 0.004 mean 0.002 bias +0.002 ns
   PASS  timer correlation rxbf_top shift slow: setup worst 0.042 mean 0.023 bias -0.023 ns, hold worst 0.074 mean 0.042 bias -0.033 ns
   PASS  timer correlation rxbf_top shift fast: setup worst 0.020 mean 0.007 bias -0.007 ns, hold worst 0.004 mean 0.002 bias +0.002 ns

The partition's shift mode gave the same figures as its functional mode. The flat timing now scales its copies of the
extracted parasitics to each corner as well (*Proustite-RXBF timing*, section *Timer correlation*).

Not checked
-----------

Output ports that count from a reference register fall outside 2% on every level, with either set of parasitics, and
are not among the 20 worst. The flow's timer takes the reference register's clock early for setup and late for hold and
credits back the common part of the two trees. The sign-off's takes it late for setup and early for hold, with no credit,
as an OpenSTA session on the sign-off's SPEF showed for ``beam_data[0]`` (slacks 2.128 and 1.385 ns, as the sign-off's,
against the flow's 1.785 and 1.110 ns with the same reference register).
The flow therefore reads these ports about a tenth of the reference's clock latency worse. That is 0.13 to 0.15 ns on the
partition's outputs at slow and up to 0.37 ns on the top's ``beam_*`` and ``scan_out*`` at slow, in setup and hold
alike. At fast, the two-corner session picks a reference register whose clock arrives 0.024 ns before that of the one
the sign-off picks, and the top's input paths read that much too well. Neither of these comes from a setting. The typical corner, flat timing across
the hierarchy and the estimates before routing were not compared with the sign-off. The top's baseline sign-off run failed only its ``record`` check.
