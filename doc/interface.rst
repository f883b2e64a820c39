Proustite-RXBF interface
========================

Proustite-RXBF is seen by the rest of the chip through its ports, its register map on AXI4-Lite and on the JTAG register-access
register, and its two tables of line coefficients. This document gives what is seen at each of them, fully enough to verify from.
The behaviour behind the ports (arithmetic, pipeline and line sequencing) is in *Proustite-RXBF specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 150 MHz (6.666 ns). Every port except AXI4-Lite and JTAG is timed on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released on ``clk``. The aligner, sequencer and register file take
       it on the second or third ``clk`` edge after it falls. Minimum length 4 ``clk`` cycles.
   * - ``axi_aclk``
     - in
     - Register bus clock, 75 MHz, from the same source as ``clk`` with rising edges aligned.
   * - ``axi_aresetn``
     - in
     - Register bus reset, active low. Its assertion clears the slave's outputs at once, and its request to the core on the next ``axi_aclk`` edges. Its release acts on ``axi_aclk`` edges. Minimum length 4 ``axi_aclk`` cycles.
   * - ``tck``
     - in
     - JTAG test clock, up to 20 MHz, asynchronous to both other clocks.
   * - ``trst_n``
     - in
     - JTAG reset, active low, asserted asynchronously. Minimum length 4 ``tck`` cycles, or any length while ``tck`` is stopped.

Every clock must run while its own reset is asserted. What each reset does alone is given in *Proustite-RXBF specification*,
section *Resets*.

Channel data and beam
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Description
   * - ``adc_valid``
     - in
     - west
     - A beat is present on ``adc_data``.
   * - ``adc_data[223:0]``
     - in
     - west
     - One beat: 16 channels of 14-bit two's complement samples. Beat k of a sample carries channels 16k to 16k+15, channel 16k+i in bits 14i+13 to 14i.
   * - ``adc_line_start``
     - in
     - west
     - Line trigger. Read only with beat 0 of a sample (the first beat of a run). When it is 1 there, that sample is the trigger sample of the next line.
   * - ``beam_valid``
     - out
     - east
     - One-cycle pulse for each beam sample. Successive pulses are at least 5 cycles apart.
   * - ``beam_data[23:0]``
     - out
     - east
     - Beam sample, two's complement. Holds its value until the next pulse.

A sample is four beats on consecutive cycles (beat 0 to beat 3), and at least one idle cycle (``adc_valid`` low) must come
between samples, so samples are at least 5 cycles apart. At 30 MS/s they are exactly 5 cycles apart. The block numbers the beats
itself. A run of valid beats that breaks these rules is handled as in *Proustite-RXBF specification*, section *Input aligner*,
and sets the FRAMING event.

All ports on this side are timed on ``clk``: inputs arrive 3.0 ns after the clock and outputs are required 2.7 ns before the next one.

AXI4-Lite slave
---------------

All ``s_axi_`` ports are timed on ``axi_aclk``, 6.7 ns each way. Address width is 16 bits (byte address), data width 32 bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     - Write address channel. ``awprot`` and ``awaddr[1:0]`` are ignored: every register is a 32-bit word,
       addressed by bits 15 to 2.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - Write data channel. Byte lanes whose strobe is low are not written.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - Write response.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     - Read address channel. ``arprot`` and ``araddr[1:0]`` are ignored, as on the write side.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - Read data channel.

The slave handles one transaction at a time. A write is accepted when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high:
``s_axi_awready`` and ``s_axi_wready`` then rise together for one cycle. A read is accepted by one cycle of ``s_axi_arready``.
When a write and a read are both waiting while the slave is idle, the write is accepted first. The response stays valid until
it is taken. The ready and valid outputs drop as soon as ``axi_aresetn`` is asserted. The ready outputs are also low from at
most two ``axi_aclk`` cycles after ``rst_n`` falls until the core has left reset, and an access accepted in those two cycles is
answered with SLVERR. The register file enters reset on the second or third ``clk`` edge after ``rst_n`` falls, and an
access that the core completed before then can still get its own whole response in those two cycles. A write answered with
SLVERR may have been performed if it was accepted before ``rst_n`` fell, and has no effect if it was accepted after.

Response codes: OKAY (0) for a mapped address, SLVERR (2) for an access whose answer the slave had not seen when the core entered reset,
DECERR (3) for an address outside the map. A write with DECERR changes nothing and a read with DECERR returns 0.
Address bits 1:0 are ignored.

JTAG
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - Test access port. Its controller and instruction register follow IEEE 1149.1. It has no boundary-scan register and no EXTEST or SAMPLE/PRELOAD, and ``tdo`` is driven at all times, so the chip's own TAP selects or chains it.
   * - ``tdo``
     - out
     - Test data out, changes on the falling edge of ``tck``. It is driven at all times, 0 outside Shift-IR and Shift-DR.

The instruction register is 4 bits wide and captures ``0101``. After a TAP reset it holds IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``0001``
     - 32 bits, value ``0x10000001`` (version 1, part 0, manufacturer code not assigned).
   * - REGACCESS
     - ``0010``
     - 49 bits, register access, below.
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit, captures 0.

The REGACCESS register is shifted least significant bit first. On Update-DR it starts an access with the bits shifted in:

.. list-table::
   :header-rows: 1

   * - Bits
     - Shifted in (request)
     - Captured (result of the last access)
   * - 31:0
     - write data
     - read data of the last read, 0 after a write
   * - 47:32
     - byte address, as on AXI4-Lite
     - bits 33:32 the last response (0 OKAY, 2 error, 3 unmapped), bit 34 busy, the rest 0. While bit 34 is 1, bits 33:0 are undefined.
   * - 48
     - 1 for a write, 0 for a read
     - 0

An Update-DR while an access is still busy is ignored. Without a core reset, a capture at least 16 ``tck`` cycles after the
Update-DR that started an access shows its result and busy at 0, for ``tck`` up to 20 MHz at either grade. Wait that long in
Run-Test/Idle before the next scan. A TAP write writes all four bytes. A TAP access that a core reset meets before its
acknowledge returns response 2 and is performed at most once: not at all when it was started during that reset, and possibly
already otherwise. An access that the core had acknowledged before the reset returns its own whole result
(see *Proustite-RXBF specification*, section *Resets*). An access whose Update-DR ends while ``rst_n`` is low is refused with
response 2 and not performed. One whose Update-DR ends after the first ``clk`` edge that follows the release of ``rst_n`` is
performed normally. ``trst_n`` clears the captured result,
so a capture right after it shows 0, OKAY and not busy. Reaching Test-Logic-Reset through ``tms`` does not affect an access in
progress.

Test and other pins
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 during scan test. Bypasses the reset synchronizers and enables every clock gate. After ``rst_n``, ``axi_aresetn`` or
       ``trst_n`` is released, the core, the AXI4-Lite slave or the TAP first acts on the next edge of its clock with
       ``test_mode`` at 1, and two edges later with ``test_mode`` at 0.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - Scan chains. Bits 0 to 15 are the partitions' chains, four each in beat order (bits 4k to 4k+3 for partition k). Bits 16 to 18 are the top's ``clk`` chains, bit 19 its ``axi_aclk`` chain and bit 20 its ``tck`` chain.
   * - ``irq``
     - out
     - Interrupt, active high, on ``clk``: high while any enabled event is set, one cycle after the event.

All of these ports sit on the north side. ``test_mode`` and ``scan_en`` must be static in functional operation.

Register map
------------

Registers are 32 bits wide. Fields not listed read 0 and ignore writes. Reset values apply after ``rst_n``. Accesses from
AXI4-Lite and from the TAP reach the same registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x52584246
     - Identifies the block.
   * - 0x0004
     - LINE_CMD
     - WO
     - 0
     - Bit 0 ARM: arm a line. Bit 1 ABORT: end the current line. Reads 0. A write with byte strobe 0 low does nothing. ARM or ABORT acts within one ``clk`` cycle of the write's response.
   * - 0x0008
     - STEP_LEN
     - RW
     - 64
     - Bits 15:0: output samples in each apodization step. Values below 24 act as 24. Taken at ARM.
   * - 0x000C
     - STATUS
     - RO
     - 0
     - Bits 1:0 line state (0 idle, 1 armed, 2 filling, 3 running). Bit 2 FIFO_READY: 256 samples have been written since the last core reset.
   * - 0x0010
     - EVENTS
     - W1C
     - 0
     - Sticky events, cleared by writing 1: bit 0 FRAMING, bit 1 TRIGGER_EARLY, bit 2 RANGE, bit 3 SEED_STEP, bit 4 LINE_DONE, bit 5 ARM_IGNORED, bit 6 BEAM_SAT.
   * - 0x0014
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 6:0 enable the events of the same bits onto ``irq``.
   * - 0x0018
     - LINE_COUNT
     - RO
     - 0
     - Bits 15:0: lines completed since the last core reset, wrapping.
   * - 0x0020, 0x0024
     - STEP_FLAGS0, STEP_FLAGS1
     - W1C
     - 0
     - One sticky bit a channel for a seed step: channels 0 to 31, then 32 to 63.
   * - 0x0028, 0x002C
     - RANGE_FLAGS0, RANGE_FLAGS1
     - W1C
     - 0
     - One sticky bit a channel whose delay passed the FIFO depth: channels 0 to 31, then 32 to 63.
   * - 0x1000 to 0x13FF
     - DELAY0
     - RW
     - kept
     - Delay table bank 0, 256 words of 32 bits: channels 0 to 31.
   * - 0x1400 to 0x17FF
     - DELAY1
     - RW
     - kept
     - Delay table bank 1: channels 32 to 63.
   * - 0x2000 to 0x27FF
     - APOD0
     - RW
     - kept
     - Apodization table bank 0, 256 words of 64 bits as two 32-bit halves (low half at the lower address): channels 0 to 31.
   * - 0x2800 to 0x2FFF
     - APOD1
     - RW
     - kept
     - Apodization table bank 1: channels 32 to 63.

Every other address answers DECERR. The tables are SRAM: their contents are kept through every reset and are undefined after
power-up, so the host must write every word that a line uses before arming it. SRAM words read by the host return the last
value written.

A write of 1 to a W1C bit clears it. When an event is raised in the same cycle as a write that clears it, the event wins and the
bit stays set. The events are set in EVENTS, and the channel flags with them, at these times:

.. list-table::
   :header-rows: 1

   * - Event
     - Set
   * - FRAMING
     - 2 ``clk`` cycles after the pin cycle of the beat or idle cycle that breaks the rule
   * - TRIGGER_EARLY, LINE_DONE
     - 3 cycles after beat 0 of their sample is on the pins
   * - SEED_STEP, RANGE
     - 5 + 2k cycles after beat 0 of the frame is on the pins, for partition k (0 to 3, channels 16k to 16k + 15)
   * - ARM_IGNORED
     - within 2 cycles of the response to the LINE_CMD write
   * - BEAM_SAT
     - in the cycle in which ``beam_valid`` presents the clamped sample (below)

BEAM_SAT is set when the output stage clamps a beam sample to the signed 24-bit range. The bit is set in the cycle in which
``beam_valid`` presents the clamped sample, and ``irq`` follows one cycle later when bit 6 of IRQ_ENABLE is set. Only the
upper bound can clamp, as *Proustite-RXBF specification*, section *Beam saturation*, explains, so the clamped sample is always
0x7FFFFF. Note that 0x7FFFFF also results from a running sum of 2\ :sup:`27` − 24 to 2\ :sup:`27` − 9 without a clamp, and
then leaves the bit clear.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Word
     - Address within the bank
   * - DELAY0, DELAY1
     - bits 31:16 seed, unsigned Q8.8 samples; bits 15:0 slope, unsigned Q0.16 samples for each output sample
     - zone × 32 + (channel mod 32), zones 0 to 7
   * - APOD0, APOD1
     - four weights, unsigned Q0.16 (0xFFFF is full scale); bits 16k+15 to 16k for channel 4a+k (bank 1: 32+4a+k)
     - step × 8 + a, with a = (channel mod 32) / 4 and step 0 to 31 counted over the whole line (zone × 4 + step in zone)

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite and TAP accesses
     - The register file performs one access at a time, in the order in which requests reach it. An AXI4-Lite request reaches it in the ``clk`` cycle after its handshake, and a TAP request through its two-flop synchronizer after the ``tck`` edge that ends Update-DR. An access that waits for a busy table bank holds back the other host's request. Of two requests that arrive in one cycle, the AXI4-Lite access is performed first. Of two writes to one word, the value written last remains.
   * - A host table access and a sequencer read of the same bank in one cycle
     - The sequencer reads first; the host access waits for the next free cycle of that bank. Its response comes later, nothing is lost.
   * - A host write to a table word during a line
     - The line uses the new value if the write lands before the sequencer reads that word for its next switch, else the old one. Which of the two holds is free. Write the tables only between lines to have a defined result.
   * - A write to STEP_LEN during a line
     - The running line keeps the value that it took at ARM; the next ARM takes the new one.
   * - ARM while a line is armed, filling or running
     - Ignored, and ARM_IGNORED is set. After an ABORT in the filling or running state the line counts as active until its end frame is launched.
   * - ARM and ABORT in one write
     - ABORT acts on the current line and the ARM is ignored (ARM_IGNORED is set if a line was active).
   * - ABORT with no line active
     - No effect.
   * - A trigger sample before the fill has ended
     - Ignored, and TRIGGER_EARLY is set. The line starts on the next trigger sample after the fill.
   * - An event and a W1C write of its bit in one cycle
     - The bit stays set.
   * - A zone or step switch and the coefficient load for the next switch
     - Never meet: the sequencer sends no coefficient while a switch is on its way through the partitions.
