Proustite-RXBF specification
============================

Proustite-RXBF is the 64-channel receive beamformer of a handheld ultrasound chip, in IHP SG13G2 with a 150 MHz core clock.
Every 5 core cycles it takes one sample of all 64 channels from the ADC deserializer, delays each channel by a programmed,
depth-dependent amount with 1/8-sample resolution, interpolates and weights it, and sums all channels into one 24-bit beam
sample. It is built as two levels: the top level ``rxbf_top``, and the partition ``rxbf_partition``, which is hardened once and
placed four times. Partition k handles channels 16k to 16k+15. Ports and registers are in *Proustite-RXBF interface*.

This document is the reference for the RTL, the reference model (``model/``) and the testbench. Where they disagree with it,
they are wrong.

Data flow
---------

The input aligner registers the ADC stream at the west pins, numbers the beats of each sample and launches each beat onto the
channel bus as it arrives. The channel bus runs east through the four partitions, each of which registers it once and passes it
on. Partition k captures the beat whose number equals its ``part_index`` input (the top ties it to k).

Each partition writes its 16 channels of every sample into its echo FIFO, four SRAMs of 256 words with four channels a word.
Once a frame it reads each channel's newest interpolation tap at an offset set by the channel's delay accumulator, keeps the
last four taps of each channel, interpolates between them at one of eight phases, multiplies by the channel's apodization
weight and adds the products of its 16 channels. It adds that partial sum onto the running sum from its west neighbour and
passes the result east. The output stage rounds the sum that leaves partition 3 to 24 bits and drives the beam port.

The depth-zone sequencer at the top runs each line. It reads delay seeds and slopes, and apodization weights, from its tables
and sends them to the partitions on the coefficient bus, where they wait in shadow registers. Line events travel with the
samples as a code on the channel bus, so every partition applies them to the same sample.

Samples and frames
------------------

A *frame* is the processing of one sample. Frames are numbered by the sample's count S since the last core reset, starting at
0, and every part of the design after the aligner advances once per frame. A gap in the stream delays frames but never shifts
them. Frames are at least 5 cycles apart, because the aligner launches a new beat 0 at most once in 5 cycles. The frame of a
partition starts in the cycle in which its own beat sits in its channel bus register.

Channel c of sample S is written as x\ :sub:`c`\ [S], a signed 14-bit value. The echo FIFO of every channel holds the last
256 samples: sample S is stored at address S mod 256.

Arithmetic
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - channel sample
     - signed 14 bits
   * - delay seed
     - unsigned Q8.8 samples
   * - delay slope
     - unsigned Q0.16 samples for each output sample, below 1.0
   * - delay accumulator D
     - unsigned Q8.16 (24 bits), wraps modulo 2\ :sup:`24`
   * - integer delay I, phase f
     - I = D[23:16], f = D[15:13]
   * - interpolator coefficient
     - signed Q1.10 (12 bits), fixed table below
   * - interpolated value v
     - signed 15 bits
   * - apodization weight w
     - unsigned Q0.16, full scale 0xFFFF
   * - channel product p
     - signed 23 bits
   * - partition partial sum P
     - signed 27 bits
   * - running sum
     - signed 28 bits, saturating
   * - beam sample
     - signed 24 bits, saturating

Beam equation
~~~~~~~~~~~~~

Output sample m of a line (m = 0, 1, ...) is taken at the output position n\ :sub:`m` = S\ :sub:`t` + m, where S\ :sub:`t` is the
line's trigger sample. For every channel c, with its window (w0, w1, w2, w3), phase f and weight w for output m:

- v = (w0·C[f][0] + w1·C[f][1] + w2·C[f][2] + w3·C[f][3] + 512) >>> 10
- p = (v · w) >>> 8
- P\ :sub:`k` = the sum of p over the 16 channels of partition k, exact
- s\ :sub:`0` = P\ :sub:`0`, and s\ :sub:`k` = sat28(s\ :sub:`k-1` + P\ :sub:`k`) for k = 1 to 3
- beam = sat24((s\ :sub:`3` + 8) >>> 4)

Here >>> is an arithmetic shift (floor), and satN clamps to the signed N-bit range. With the table below, \|v\| never exceeds
10,240 and \|P\ :sub:`k`\| never exceeds 41,942,400, so only the running sum and the beam can saturate. They do when many channels
carry full-scale signals that the interpolator overshoots, for example four successive samples of −8192, 8191, 8191, −8192 at
phase 4.

In the normal case the window holds w0 = x[n − I + 1], w1 = x[n − I], w2 = x[n − I − 1] and w3 = x[n − I − 2] for n = n\ :sub:`m`,
so the interpolation point lies f/8 of a sample before w1, which lies I samples behind the output position. The exact rules,
which also define the window after a seed step, are in *Delay accumulators and tap window*.

Beam saturation
~~~~~~~~~~~~~~~

The beam is clamped only at the top of its range. Because s\ :sub:`3` is already saturated to 28 bits, (s\ :sub:`3` + 8) >>> 4
lies between −2\ :sup:`23` and 2\ :sup:`23`, so of the two bounds of sat24 only the upper one can act. It acts for
s\ :sub:`3` from 2\ :sup:`27` − 8 to 2\ :sup:`27` − 1, where (s\ :sub:`3` + 8) >>> 4 is 2\ :sup:`23`. A running sum of
2\ :sup:`27` − 9 gives the largest beam sample, 2\ :sup:`23` − 1, without a clamp, and the lowest running sum, −2\ :sup:`27`,
gives the lowest beam sample, −2\ :sup:`23`, also without one. A negative clamp therefore never occurs.

Every clamped sample sets the BEAM_SAT event, whose timing is given with the register map in *Proustite-RXBF interface*.

Interpolator coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator is a cubic Lagrange interpolator. With the taps at positions +1, 0, −1 and −2 relative to w1, and the point at
u = −f/8, the coefficients are the Lagrange basis polynomials at u, multiplied by 1024 and rounded half up:

- C[f][0] = u(u+1)(u+2)/6
- C[f][1] = −(u−1)(u+1)(u+2)/2
- C[f][2] = (u−1)u(u+2)/2
- C[f][3] = −(u−1)u(u+1)/6

Every rounded row sums to exactly 1024, so a constant input passes with unit gain at every phase.

.. list-table::
   :header-rows: 1

   * - f
     - C[f][0]
     - C[f][1]
     - C[f][2]
     - C[f][3]
   * - 0
     - 0
     - 1024
     - 0
     - 0
   * - 1
     - −35
     - 945
     - 135
     - −21
   * - 2
     - −56
     - 840
     - 280
     - −40
   * - 3
     - −65
     - 715
     - 429
     - −55
   * - 4
     - −64
     - 576
     - 576
     - −64
   * - 5
     - −55
     - 429
     - 715
     - −65
   * - 6
     - −40
     - 280
     - 840
     - −56
   * - 7
     - −21
     - 135
     - 945
     - −35

Input aligner
-------------

The aligner registers ``adc_valid``, ``adc_data`` and ``adc_line_start`` at the pins and works on the registered values, one
cycle at a time:

- A valid beat that follows an idle cycle starts a sample and is launched as beat 0, provided the aligner has seen an idle cycle
  since the last core reset and at least 5 cycles have passed since the last beat 0 was launched. ``adc_line_start`` is taken
  with it.
- The next three cycles launch beats 1, 2 and 3 of that sample, whatever the input does. Each carries the input beat if it is
  valid and the run has not broken, else zeros. The first idle cycle in these three breaks the run: it sets FRAMING, and valid
  beats that follow within the sample are dropped.
- A valid beat that does not start a sample and is not beat 1, 2 or 3 of one is dropped. It sets FRAMING, except while the
  aligner waits for its first idle cycle after a reset.

Its pin registers are not reset. After ``rst_n`` it judges the input from the pin cycle that begins at the first ``clk`` edge
after the release, and an idle cycle there counts as seen.

So one lost or extra beat damages one sample, every sample launched has all four beats, and the samples keep their count. The
mark field of the channel bus carries the sample's line code (below) on all four beats.

Channel bus and line codes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel bus carries ``valid``, ``beat[1:0]``, ``mark[2:0]`` and ``data[223:0]``. Each partition registers ``chan_in_*``
and drives the register onto ``chan_out_*``.

.. list-table::
   :header-rows: 1

   * - mark
     - Code
     - Meaning at the partition
   * - 0
     - none
     - ordinary frame
   * - 1
     - fill
     - load seeds and slopes from the shadows, start the fill
   * - 2
     - start
     - first output sample of the line, take weights from the shadows
   * - 3
     - zone
     - zone switch: load seeds and slopes, take weights from the shadows
   * - 4
     - step
     - step switch: take weights from the shadows
   * - 5
     - end
     - end of the line, no output
   * - 6, 7
     - (unused)
     - as none

Delay accumulators and tap window
---------------------------------

Each partition keeps, for each of its channels, the accumulator D, the active slope, the window H = (h0, h1, h2, h3) and the
integer delay I\ :sub:`prev` of the last active frame. It is in one of three modes: idle, fill or run. After a core reset the
mode is idle and D, H and I\ :sub:`prev` are undefined.

In each frame the partition first updates D by the frame's code and mode:

.. list-table::
   :header-rows: 1

   * - Code
     - In mode
     - D
     - Mode after
   * - fill
     - any
     - seed × 256 from the shadow; the active slope is loaded from the shadow
     - fill
   * - start
     - fill
     - unchanged
     - run
   * - zone
     - run
     - seed × 256 from the shadow; the active slope is loaded from the shadow
     - run
   * - step, none
     - run
     - D + slope, modulo 2\ :sup:`24`
     - run
   * - none
     - fill
     - unchanged
     - fill
   * - end
     - any
     - unchanged
     - idle
   * - any other
     -
     - unchanged
     - unchanged

A frame is active when its mode after the update is fill or run. In an active frame each channel reads its newest tap
N = x[S − I] from the FIFO, where S is the frame's sample and I = D[23:16] after the update, and updates its window:

- it shifts, H ← (N, h0, h1, h2), in the fill frame and whenever (I − I\ :sub:`prev`) mod 256 ≠ 1;
- else it keeps its older taps, H ← (N, h1, h2, h3).

I\ :sub:`prev` then takes I. The window after the update, with f = D[15:13], gives the channel's interpolated value. Because the
output position is n = S − 1, the normal window of the beam equation results: the point moves forward by one sample when I is
unchanged, and stays when I grows by one. Idle frames read nothing and change nothing.

Flags:

Both flags pulse for one cycle in P1 of the frame.

- **Seed step.** In a zone frame, a channel whose (I − I\ :sub:`prev`) mod 256 is neither 0 nor 1 pulses its bit of
  ``status_step``. Its window then holds stale older taps for up to three output samples, as the rule above gives.
- **Range.** In a run frame with code step or none, a channel whose addition carries out of bit 23 pulses its bit of
  ``status_range``. D wraps and the channel reads the newest samples instead of the oldest. So the delay limit is that the seed
  plus the slope accumulated over the zone stays below 256 samples, for the whole zone.

Weights
~~~~~~~

A start, zone or step frame takes each channel's weight from its shadow register, and the frames after it use that weight until
the next such frame. The shadow registers are written only by the coefficient bus.

Output
~~~~~~

Every frame whose mode after the update is run produces an output sample: the partition drives its partial sum, added to
``sum_in_data`` if ``sum_in_valid`` is high, onto ``sum_out_data`` with ``sum_out_valid`` high for one cycle. The top ties
partition 0's ``sum_in_valid`` and ``sum_in_data`` low.

Line sequencing
---------------

A line has 32 apodization steps of L output samples each, grouped into 8 zones of 4 steps, so 32·L output samples. L is
max(STEP_LEN, 24), taken when the line is armed. Step j of the line (0 to 31) uses apodization table words j × 8 to j × 8 + 7,
and zone z (0 to 7) uses delay table words z × 32 to z × 32 + 31.

The sequencer's states are idle, armed, filling and running (STATUS line state 0 to 3):

1. **Idle.** A write of ARM takes STEP_LEN and moves to armed.
2. **Armed.** The sequencer waits until FIFO_READY (256 frames launched since the core reset), then sends the zone 0 delays and
   the step 0 weights on the coefficient bus. The load takes 52 cycles from the later of ARM, FIFO_READY and the end of the
   20-cycle wait below. The next sample whose beat 0 reaches the pins after it carries fill, and the state moves to filling.
3. **Filling.** The partitions fill every channel's window from the FIFO, one tap a frame, and keep it current. A trigger sample
   (beat 0 with ``adc_line_start`` high) at least two frames after the fill frame makes the next frame carry start: that frame
   is output sample 0, at output position S\ :sub:`t`, and the state moves to running. A trigger sample earlier than that (on
   the fill frame or the frame after it), or one in the armed state, sets TRIGGER_EARLY and is ignored. A trigger sample in the
   idle or running state, on the start frame itself, or while an end frame is pending is ignored without an event.
4. **Running.** Output sample m = k·L carries step for k = 1 to 31, or zone where k is a multiple of 4. The frame at m = 32·L
   carries end instead of an output, sets LINE_DONE, counts LINE_COUNT and returns to idle.

ABORT in the armed state returns to idle. In the filling or running state it makes the next frame carry end, and returns to
idle without LINE_DONE when that frame is launched. An ABORT that acts after a trigger sample and before its start frame is
launched makes that frame carry end, and the line gives no sample. An ABORT that acts before the end frame is launched ends the
line without LINE_DONE and without counting it, also at m = 32·L. The state changes when the frame that carries the code is launched: filling
on the fill frame, running on the start frame, idle on the end frame.

After each frame that carries a code other than none, the sequencer waits 20 cycles from launching it, then reads the
coefficients for the next code from its tables and sends them: 32 delay beats for channels 0 to 31 when the next code is zone,
then 16 weight beats for channels 0, 4 and so on to 60. The load in the armed state also waits for the 20 cycles after the last
code. In the filling state
it sends nothing until the start has passed. The shortest step, 24 samples or 120 cycles, leaves time for both. So a shadow
register is never written while a switch that reads it is still on its way through the partitions.

Coefficient bus
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - ``coef_kind``
     - ``coef_channel``
     - ``coef_data``
     - Taken by partition k
   * - delay
     - 0
     - c, 0 to 31
     - bits 31:0 the delay word of channel c, bits 63:32 that of channel c + 32
     - if k = c / 16 the low half, for local channel c mod 16; if k = c / 16 + 2 the high half, for local channel c mod 16
   * - weight
     - 1
     - c, a multiple of 4
     - the four weights of channels c to c + 3, channel c in bits 15:0
     - if k = c / 16, for local channels c mod 16 to c mod 16 + 3

Partition ports
---------------

All partition ports are on ``clk``. Every output is driven by a register, and every input goes to a register, so the paths
between neighbours and to the top are register to register across one channel.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Description
   * - ``clk``, ``rst_n``
     - in
     - north
     - core clock, and the core reset already synchronized by the top
   * - ``part_index[1:0]``
     - in
     - north
     - partition number, tied to k by the top
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - north
     - scan; ``scan_out`` is tied low until the chains are stitched
   * - ``chan_in_valid``, ``chan_in_beat[1:0]``, ``chan_in_mark[2:0]``, ``chan_in_data[223:0]``
     - in
     - west
     - channel bus from the west
   * - ``chan_out_valid``, ``chan_out_beat[1:0]``, ``chan_out_mark[2:0]``, ``chan_out_data[223:0]``
     - out
     - east
     - channel bus to the east, the registered input
   * - ``sum_in_valid``, ``sum_in_data[27:0]``
     - in
     - west
     - running sum from the west
   * - ``sum_out_valid``, ``sum_out_data[27:0]``
     - out
     - east
     - running sum to the east
   * - ``coef_valid``, ``coef_kind``, ``coef_channel[5:0]``, ``coef_data[63:0]``
     - in
     - north
     - coefficient bus
   * - ``status_step[15:0]``, ``status_range[15:0]``
     - out
     - north
     - one-cycle pulse a channel on a seed step or a range error

``LANES`` is the partition's sizing parameter. The frame is max(ceil(16/LANES), 5) cycles, so 4 lanes give the 5-cycle frame of
30 MS/s. The RTL is built and verified at 4 lanes, the value that meets the throughput and latency goals.

Partition pipeline and latency
------------------------------

Each partition has four SRAMs and four lanes. SRAM j holds local channels 4j to 4j+3 (channel 4j+q in word bits 14q+13 to 14q,
bits 63 to 56 written as zero) and serves lane j, which handles its channels in slots q = 0 to 3. Lane j runs one cycle behind
lane j−1, so that the products pass along the lanes as a systolic chain. Cycles are counted from P0, the cycle in which the
partition's own beat sits in its channel bus register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - P0
     - own beat in the channel bus register; frame code decoded
   * - P1
     - accumulators updated; write word and address of SRAM 0 registered
   * - P(1+j)
     - SRAM j written
   * - P(2+j+q)
     - SRAM j read for channel 4j+q, from a registered address; phase and weight travel with it
   * - P(4+j+q)
     - read data registered (newest tap); window updated
   * - P(5+j+q)
     - four tap products
   * - P(6+j+q)
     - sum of products rounded to v
   * - P(7+j+q), P(8+j+q)
     - apodization multiply, two stages
   * - P(9+j+q)
     - lane j adds its product onto the chain from lane j−1
   * - P13 to P16
     - the four slot results of lane 3
   * - P17
     - slot sum of the partition; ``sum_in`` registered
   * - P18
     - ``sum_out`` register

For partition k, P0 falls 3 + 2k cycles after beat 0 of the sample sits on the ADC pins, because beat k arrives k cycles after
beat 0 and passes the top's pin and launch registers and k + 1 channel bus registers. Partition k+1's ``sum_in`` register
therefore holds partition k's ``sum_out`` in its own P17. The beam then leaves:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - beat 0 of sample n+1 follows beat 0 of sample n (lookahead of one sample for the newest tap)
     - 5
   * - to P0 of partition 3
     - 9
   * - P0 to ``sum_out`` of partition 3 (P18)
     - 18
   * - output stage: round and saturate register
     - 1
   * - ``beam_valid`` and ``beam_data`` output register
     - 1
   * - total, from beat 0 of sample n on the pins to ``beam_valid`` for output position n
     - 34

The latency is 34 cycles beyond the programmed delay at 5-cycle sample spacing, the same for every channel, because the output
position, not the channel, sets it. The first beam sample of a line leaves 34 cycles after beat 0 of the trigger sample is on the
pins. A gap in the stream delays the output by the gap.

Resets
------

Each clock has its own active-low reset. ``rst_n`` and ``trst_n`` are asserted asynchronously and released through a
synchronizer in their own domain. The aligner, sequencer and register file take ``rst_n`` through a two-flop synchronizer
in both directions: they enter reset on the second or third ``clk`` edge after it falls, and leave it on the same edge as
the rest of the core, or one edge apart when ``rst_n`` rises at a ``clk`` edge and the two synchronizers resolve it
differently. ``axi_aresetn`` is synchronized in both directions, because the core samples the AXI side's request
without a synchronizer. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The aligner, sequencer, register file, output stage and partitions return to their reset state: no line, STEP_LEN 64,
       every event, flag and count cleared, FIFO_READY clear (256 new frames are needed). Pipeline contents are dropped, and the
       beam gives no pulse until a new line runs. The tables keep their contents. The AXI slave holds its ready outputs low while
       the core is in reset and ends with SLVERR an access that it had accepted and whose answer it had not seen when the
       register file entered reset. The TAP end and the acknowledge to it are not reset. A TAP request that the core end has not
       answered when it enters reset is answered with the error response and may have been performed before it. One that it
       sees pending during the reset or in its first cycle after it is answered with the error response and not performed,
       so a TAP access that meets a core reset is never performed twice.
   * - ``axi_aresetn``
     - 4 ``axi_aclk`` cycles
     - The AXI slave returns to idle and drops any transaction in progress without a response. A register or table access that
       the core had already started completes inside the core. The core end then returns to idle, and the slave accepts no
       new access until it has.
   * - ``trst_n``
     - 4 ``tck`` cycles, or any length with ``tck`` stopped
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and its end of the register-access handshake returns to idle. An
       access that the core had already started completes inside the core and its result is dropped. The TAP starts no new
       access until the core end is idle.

Both register-access paths use a four-phase handshake: the requesting side raises a request level and holds the address and
data, the core performs the access and raises an acknowledge level with the result, the requesting side takes the result and
drops its request, and the core drops its acknowledge. A side raises a new request only while the acknowledge is low. The
request and acknowledge between ``axi_aclk`` and ``clk`` are sampled directly, since the clocks are synchronous, so each is
taken exactly once in either phase of ``axi_aclk``. Between ``tck`` and ``clk`` each passes a two-flop synchronizer. The
address, data and result registers are not reset, so a reset of one side never changes a value that the other side is taking.
The acknowledge to the TAP falls only once the TAP has dropped its request, and the TAP's result is written only on the
edge that raises the acknowledge. Each acknowledge and result is formed only from flops that the core reset changes on
``clk`` edges, so a host takes an access's whole result or the whole refusal, never a mix of the two.
The flops that drive a request or acknowledge level across the AXI boundary are reset only through a reset whose assertion is
synchronous to their own clock.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
   * - ``clk``
     - 150 MHz (6.666 ns)
     - 25 MHz
   * - ``axi_aclk``
     - 75 MHz, same source as ``clk``, rising edges aligned
     - 25 MHz
   * - ``tck``
     - 20 MHz, asynchronous
     - 25 MHz

The timing modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and every clock runs at 25 MHz.
Every SRAM sits behind a wrapper with its BIST inputs tied inactive and A_DLY tied to 1, and is clocked early against the
registers around it.

Clock gating
~~~~~~~~~~~~

Clock gates sit behind the ``rxbf_clock_gate`` wrapper on sg13g2_slgcp_1. A gate passes the rising edge of ``clk`` at the end
of each cycle in which its enable is 1, so the registers behind it load only at those edges and hold their value otherwise.
``scan_en`` or ``test_mode`` at 1 opens every gate through its test input. Cycles P0 to P18 are those of *Partition pipeline
and latency*, counted for each frame of the partition, and a frame is active or a run frame by the mode after its update
(*Delay accumulators and tap window*). Channel 4j+q is served by lane j in slot q.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, each gate
     - Gates
     - The gate opens at the end of
   * - coefficient load
     - delay shadow of one channel (32 bits)
     - 16 a partition
     - a cycle with a delay beat for that channel in the coefficient bus register
   * - coefficient load
     - weight shadows of four channels (64 bits)
     - 4 a partition
     - a cycle with a weight beat for those channels in the coefficient bus register
   * - delay accumulators
     - accumulator D of one channel (24 bits)
     - 16 a partition
     - P0 of a frame that changes D: a fill frame, a zone frame in run, or a step or none frame in run
   * - delay accumulators
     - active slope of one channel (16 bits)
     - 16 a partition
     - P0 of a fill frame, or of a zone frame in run
   * - delay accumulators
     - read copy of channels 11, 14 and 15 (integer delay, phase and window move, 12 bits)
     - 3 a partition
     - P2 of an active frame
   * - echo FIFO j
     - write word (56 bits)
     - 4 a partition
     - P0 of every frame, whatever its code and the mode
   * - tap window
     - window H of one channel (56 bits)
     - 16 a partition
     - P(4+j+q) of an active frame
   * - lane j
     - interpolation and weighting pipeline (about 270 bits)
     - 4 a partition
     - P(1+j) to P(12+j) of an active frame
   * - lane j
     - active weight of slot q (16 bits)
     - 16 a partition
     - P(1+j+q) of an active start, zone or step frame
   * - partition sum
     - ``sum_in`` data register (28 bits)
     - 1 a partition
     - a cycle with ``sum_in_valid`` at 1
   * - partition sum
     - ``sum_out`` data register (28 bits)
     - 1 a partition
     - P17 of a run frame
   * - register file
     - ``STEP_LEN`` and ``IRQ_ENABLE``
     - 1
     - a cycle with a register write to either word
   * - register file
     - step and range channel flags (128 bits)
     - 1
     - a cycle with a register write to a flag word, or with a flag pulse from a partition
   * - sequencer
     - write data and strobes of one table SRAM (36 or 40 bits)
     - 4
     - a cycle in which the host waits on that SRAM (its request is up and no access is in flight)

The ``sum_in`` data register may therefore hold an older sum in a cycle whose ``sum_in_valid`` is 0, and the sum then takes
zero for it as before. The channel bus register is not gated, because ``chan_out_*`` must repeat ``chan_in_*`` of the cycle
before in every cycle.

Size
----

``LANES`` is 4, the planned value and the only one that meets the throughput and latency goals. The first synthesis at the
slow corner (synthesis run of 2026-12-23 on the RTL of commit 7c987c3, reports ``units.txt`` of each level) gives these
figures. Cells are standard cells, buffers and ties included; the partition figures hold for each of the four copies.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
     - SRAM area (um2)
   * - partition, whole
     - 27,246
     - 4,492
     - 435,612
     - 372,722 (4 SRAMs)
   * - lanes 0 to 3, each
     - 4,138 to 4,249
     - 288 to 290
     - 50,717 to 51,889
     -
   * - delay accumulators
     - 4,486
     - 765
     - 72,661
     -
   * - tap window
     - 2,470
     - 896
     - 58,045
     -
   * - coefficient decode
     - 936
     - 840
     - 42,727
     -
   * - echo FIFOs, each
     - 362 to 365
     - 130
     - 8,441 to 8,523
     - 93,181
   * - channel bus stage
     - 230
     - 230
     - 11,267
     -
   * - cascade
     - 576
     - 85
     - 8,827
     -
   * - top, own logic
     - 5,219
     - 1,618
     - 111,540
     - 285,338 (4 SRAMs)
   * - sequencer
     - 1,698
     - 560
     - 37,150
     - 285,338
   * - register file
     - 1,565
     - 307
     - 27,142
     -
   * - input aligner
     - 739
     - 461
     - 25,088
     -
   * - JTAG TAP
     - 581
     - 144
     - 10,974
     -
   * - AXI4-Lite slave
     - 366
     - 92
     - 6,835
     -
   * - output stage
     - 178
     - 50
     - 3,561
     -
   * - whole block
     - 114,203
     - 19,586
     - 1,853,988
     - 1,776,226 (20 SRAMs)

The partition comes within 3% of its 28,000-cell estimate. The top's own logic is about a quarter of its 20,000-cell estimate,
because its units are small control blocks and the tables are SRAM. Nothing was added or removed to approach either estimate.
The outline that follows from these areas is derived in *Proustite-RXBF floorplan*.
