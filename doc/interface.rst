Lancelet-DDS interface
======================

Lancelet-DDS is seen from outside through five interfaces: the trigger from the lidar sequencer, the transmit DAC with its chirp-start marker, the monitor ADC and bias DAC of the modulator's bias loop, and the byte-wide register ring. This document gives every port, register, command and status code, and the outcome wherever two requests meet on one address or resource. The parameter ``LANES`` (L, 4 to 10) is 4 in the delivered block, and all widths below are given for it.

Edges are counted on the clock of the port in question. Edge 0 is the rising edge at which a pin register captures the input that starts a transaction.

Ports
-----

Every data port is registered at the block's edge with no logic between the pin and its register. Inputs are sampled on the rising edge of their clock, and outputs change just after it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 1.475 GHz (677.966 ps), from the DAC PLL's divide-by-8
   * - ``rst_core_n``
     - in
     - async
     - Core domain reset, active low
   * - ``trig_start``
     - in
     - clk_core
     - Chirp trigger, one cycle high per chirp
   * - ``trig_profile[2:0]``
     - in
     - clk_core
     - Profile used by the trigger, sampled with it
   * - ``mark_start``
     - out
     - clk_core
     - Chirp-start marker, high for one cycle together with the first sample
   * - ``dac_i[39:0]``
     - out
     - clk_core
     - I arm, lane k in bits [10k+9:10k], two's complement
   * - ``dac_q[39:0]``
     - out
     - clk_core
     - Q arm, same layout
   * - ``clk_mon``
     - in
     -
     - Monitor clock, 400 MHz, from the monitor ADC
   * - ``rst_mon_n``
     - in
     - async
     - Monitor domain reset, active low
   * - ``mon_adc[11:0]``
     - in
     - clk_mon
     - Monitor photodiode sample, unsigned (0 to 4095)
   * - ``bias_word0[15:0]``
     - out
     - clk_mon
     - I arm bias, unsigned
   * - ``bias_word1[15:0]``
     - out
     - clk_mon
     - Q arm bias, unsigned
   * - ``bias_word2[15:0]``
     - out
     - clk_mon
     - IQ phase bias, unsigned
   * - ``bias_strobe``
     - out
     - clk_mon
     - High for one cycle with any change of a bias word
   * - ``clk_ring``
     - in
     -
     - Ring clock, 200 MHz
   * - ``rst_ring_n``
     - in
     - async
     - Ring domain reset, active low
   * - ``ring_in_data[7:0]``
     - in
     - clk_ring
     - Ring byte from the previous block
   * - ``ring_in_frame``
     - in
     - clk_ring
     - High during the eight bytes of a frame
   * - ``ring_out_data[7:0]``
     - out
     - clk_ring
     - Ring byte to the next block
   * - ``ring_out_frame``
     - out
     - clk_ring
     - Frame flag to the next block
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, low in functional use
   * - ``scan_in[15:0]``
     - in
     - chain's clock
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain's clock
     - Scan chain outputs

Chains 0 to 11 are clocked by ``clk_core``, 12 and 13 by ``clk_mon``, and 14 and 15 by ``clk_ring``. The scan outputs are driven low until the chains are stitched in the layout.

The module is ``lancelet`` with the parameters ``LANES`` (default 4) and ``RING_ID`` (default 1).

Trigger and DAC
---------------

A trigger is a cycle with ``trig_start`` high. The trigger captured at edge 0 selects profile ``trig_profile``. If it is accepted, ``mark_start`` and the first sample of the chirp are launched at edge 19, so a receiver that samples the DAC bus and the marker with ``clk_core`` sees both at edge 20. The latency from the trigger's pin to the DAC pins is therefore exactly 20 cycles, for every profile and after every reset.

Sample t of the chirp is carried by lane k = t mod ``LANES`` and launched at edge 19 + floor(t / ``LANES``). A chirp of L samples takes C = ceil(L / ``LANES``) cycles, so a 101-sample chirp takes 26 cycles at four lanes. A lane with no sample in a cycle (before the chirp, after its last sample, or for t >= L in the last cycle) drives the idle code 0. ``mark_start`` is high only in the cycle that carries sample 0.

A trigger is accepted when all of the following hold, and is otherwise ignored with no marker and no samples.

* The core domain is out of reset (see `Resets`_).
* The profile is valid: its segment count is 1 to 4, and each used segment is at least 16 samples long.
* The engine is idle. After an accepted trigger captured at edge 0 for a chirp of C cycles, the engine is busy until a trigger captured at edge C + 13 is accepted again. A trigger captured at edge C + 12 or earlier is ignored.

An ignored trigger sets a sticky flag in ``CORE_STATUS``, bit 1 when the engine was busy and bit 2 when the profile was invalid, and both when both hold. A trigger that arrives while the core domain is in reset sets no flag. A core reset clears every profile, so the first trigger after it is ignored as invalid until a profile has been written. A trigger held high for several cycles is one trigger per cycle, and every cycle but the first is ignored as busy.

Monitor and bias
----------------

``mon_adc`` is captured on every ``clk_mon`` edge while the monitor domain is out of reset. ``bias_word0`` to ``bias_word2`` are the dithered bias words of the three loops (see the plan, Bias controller). ``bias_strobe`` is launched high at the same edge as any change of a bias word and low at the next edge unless another word changes then.

Register ring
-------------

Frames
~~~~~~

A frame is eight bytes with ``ring_in_frame`` high, captured at ring edges 0 to 7. Frames are separated by at least one cycle with the flag low. Every byte and the flag are forwarded to ``ring_out_data`` and ``ring_out_frame`` two ring cycles later, that is launched at edge i + 2 for byte i. A frame addressed to this block has bytes 3 to 7 replaced on the way out. All other frames pass unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Byte
     - Field
     - Meaning
   * - 0
     - command [7:4], block [3:0]
     - The frame is for this block when block equals ``RING_ID``
   * - 1
     - address [7:0]
     -
   * - 2
     - address [15:8]
     -
   * - 3 to 6
     - data [31:0], byte 3 least significant
     - Write data in, read data out
   * - 7
     - status
     - Sent as 0x00, replaced with the status code

A frame for this block is acted on when its eighth byte is captured. A frame shorter than eight bytes is not acted on and is forwarded as it came. Bytes after the eighth are forwarded unchanged and ignored. The data bytes of a frame for this block are sent out as the read data where the command returns data and as zero otherwise, and they are replaced before the block knows that the frame is complete, so a short frame may leave with its data bytes replaced by those that the complete frame would carry.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 25 63

   * - Code
     - Command
     - Action
   * - 0x1
     - write
     - Writes data to a register
   * - 0x2
     - read
     - Reads a register or a table word
   * - 0x3
     - table write
     - Writes data to one entry of one table class in every lane
   * - 0x4
     - trace read
     - Reads one half of one trace word

Any other command, an address outside the map below, a read of a trace address, a write to a read-only or table address, a table write outside the table-write range or a trace read outside the trace range returns error, with no action.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - Code
     - Name
     - Meaning
   * - 0x01
     - ok
     - A ring register was read or written, or a write to the core or monitor domain was queued
   * - 0x02
     - pending
     - A split access was started, or is still running
   * - 0x03
     - done
     - A split access has finished. A read returns its data in bytes 3 to 6
   * - 0x04
     - busy
     - The access was refused and had no effect
   * - 0x05
     - aborted
     - The split access was cancelled by a reset of its link
   * - 0x06
     - error
     - Unknown command or address

Accesses by domain
~~~~~~~~~~~~~~~~~~

Registers of the ring domain are read and written within the frame and return ok.

A write to a core or monitor register is posted. It returns ok when it is queued in the link's request FIFO (eight entries) and busy when that domain is in reset, its link is not ready or its FIFO is full. Posted writes on one link take effect in the order of their frames, so of two writes to one register in flight the later one wins.

Reads of core and monitor registers, table reads, table writes and trace reads are split accesses. Each link (core and monitor) holds at most one outstanding split access, identified by its command and address.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame on a link
     - Outcome
   * - No access outstanding
     - The access starts and returns pending. If the domain is in reset, its link is not ready or its FIFO is full, it returns busy and nothing starts.
   * - Same command and address as the outstanding access, result not back
     - pending
   * - Same command and address, result back
     - done with the data (for a table write, done means written), or busy if the far domain refused it. The outstanding access is then cleared.
   * - Same command and address, link reset since it started
     - aborted, even when the result was back, and the outstanding access is cleared
   * - Different command or address
     - The outstanding access is cancelled and its result is discarded when it arrives. The new access starts as in the first row.

Posted writes, accesses to ring registers and frames answered with error leave an outstanding split access as it is. The far domain refuses a table read or table write while the chirp engine is busy, and a trace read while a trace capture runs. A table access and a trigger that reach the sequencer in the same cycle are decided for the trigger, and the access is refused. A refused access has no effect. The host repeats the same frame until it gets done, busy or aborted.

When the monitor clock stops, requests stay in the monitor link. After eight queued requests further monitor accesses return busy, and ring traffic to other addresses goes on.

Address map
-----------

Addresses are 16-bit word addresses. Every register is 32 bits wide, unused bits read as zero, and writes to them are ignored.

Ring domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - [7:0] 0x4C, [15:8] version 0x04, [23:16] ``LANES``, so 0x0004044C at four lanes.
   * - 0x0001
     - ``RESET_FLAGS``
     - R/W1C
     - [0] core reset seen, [1] monitor reset seen, [2] ring reset seen. A bit is set while its domain is in reset and is cleared by writing 1. For bits 0 and 1 the write's byte 0 must be captured 16 ring cycles or more after that domain's reset pin rises, and an earlier write may leave the bit set. After a ring reset the value is 0b100 plus the bits of domains still in reset.
   * - 0x0002
     - ``LINK_STATUS``
     - RO
     - [0] core link ready, [1] monitor link ready, [2] core split access outstanding, [3] monitor split access outstanding
   * - 0x0003
     - ``SCRATCH``
     - R/W
     - [31:0], reset 0

Core domain
~~~~~~~~~~~

Profile p (0 to 7) occupies 32 addresses from 0x1000 + 0x20 p. Words inside a profile's range that are not listed read as zero and ignore writes. All core registers reset to zero except where a reset value is given.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``F0_LO``
     - R/W
     - Start frequency [31:0]
   * - 0x01
     - ``F0_HI``
     - R/W
     - Start frequency [39:32] in bits [7:0]
   * - 0x02
     - ``P0_LO``
     - R/W
     - Start phase [31:0]
   * - 0x03
     - ``P0_HI``
     - R/W
     - Start phase [39:32] in bits [7:0]
   * - 0x04
     - ``AMPLITUDE``
     - R/W
     - [15:0], unsigned, A / 65536 of full scale
   * - 0x05
     - ``SEGMENTS``
     - R/W
     - [2:0] segment count N, 1 to 4
   * - 0x08 + 4j
     - ``SLOPE_LO[j]``
     - R/W
     - Slope of segment j (0 to 3) [31:0]
   * - 0x09 + 4j
     - ``SLOPE_HI[j]``
     - R/W
     - Slope [39:32] in bits [7:0]
   * - 0x0A + 4j
     - ``LENGTH[j]``
     - R/W
     - Length of segment j in samples [23:0]

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x1100
     - ``GAIN_I``
     - R/W
     - [15:0] unsigned, G / 32768, reset 0x8000
   * - 0x1101
     - ``GAIN_Q``
     - R/W
     - [15:0], reset 0x8000
   * - 0x1102
     - ``OFFSET_I``
     - R/W
     - [15:0] two's complement
   * - 0x1103
     - ``OFFSET_Q``
     - R/W
     - [15:0] two's complement
   * - 0x1104
     - ``IQ_SKEW``
     - R/W
     - [15:0] two's complement, in units of 2^-18 turn
   * - 0x1105
     - ``CORE_STATUS``
     - RO, W1C
     - [0] engine busy (read only), [1] trigger ignored while busy, [2] trigger ignored for an invalid profile. Bits 1 and 2 are sticky and cleared by writing 1.
   * - 0x1106
     - ``CHIRP_COUNT``
     - RO
     - [15:0] accepted triggers since the core reset, wrapping

A trigger takes the profile, gains, offsets and skew as they are when the sequencer accepts it, and they hold for the whole chirp. Writes during a chirp are taken by the next chirp.

Tables
~~~~~~

Table words are 32 bits: the value in [15:0] and the slope to the next entry in [31:16], both two's complement.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Address
     - Command
     - Macro
   * - 0x4000 + 256 m + e
     - read
     - Entry e of macro m = 4 k + c of lane k, with c = 0 quarter sine of I, 1 quarter sine of Q, 2 arcsine of I, 3 arcsine of Q. The range ends below 0x4000 + 1024 ``LANES`` (0x5000 at four lanes, 0x6800 at ten), and a read above it is answered with error
   * - 0x4000 + 256 c + e
     - table write
     - Entry e of class c in every lane: c = 0 both quarter-sine macros, 1 arcsine of I, 2 arcsine of Q

Monitor domain
~~~~~~~~~~~~~~

All monitor registers reset to zero except where a reset value is given.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 54

   * - Address
     - Name
     - Access
     - Contents
   * - 0x2000
     - ``LOOP_CONTROL``
     - R/W
     - [2:0] enable of loop 0 to 2, [6:4] inverted error of loop 0 to 2
   * - 0x2001
     - ``DITHER_AMPLITUDE0``
     - R/W
     - [11:0] d of loop 0
   * - 0x2002
     - ``DITHER_AMPLITUDE1``
     - R/W
     - [11:0] d of loop 1
   * - 0x2003
     - ``DITHER_AMPLITUDE2``
     - R/W
     - [11:0] d of loop 2
   * - 0x2004
     - ``DITHER_PERIOD``
     - R/W
     - [3:0] log2 period of dither 0, [7:4] of dither 1, [11:8] of dither 2, [15:12] log2 window. Each field is 1 to 14, and a written 0 or 15 is stored and read back as 1 or 14. Reset 0x8654.
   * - 0x2005
     - ``REFERENCE_DELAY``
     - R/W
     - [7:0] lock-in reference delay D in clk_mon cycles
   * - 0x2006
     - ``LOOP_GAIN``
     - R/W
     - [4:0] proportional shift, [12:8] integral shift. Reset 0x1F1F.
   * - 0x2008
     - ``BIAS0``
     - R/W
     - [15:0] bias word 0 before the dither. A write sets the loop's state, and cancels the loop's update when it meets one (see below). Reset 0x8000.
   * - 0x2009
     - ``BIAS1``
     - R/W
     - As ``BIAS0``, for loop 1
   * - 0x200A
     - ``BIAS2``
     - R/W
     - As ``BIAS0``, for loop 2
   * - 0x200C
     - ``TRACE_CONTROL``
     - R/W
     - [0] armed, [1] start now (write only, reads 0), [2] start on chirp. Start now takes effect only with armed set in the same write and no capture running. A chirp start begins a capture only when armed and start on chirp are set, no capture runs and done is clear. The chirp start is the launch of ``mark_start``, which the monitor domain takes at the fifth ``clk_mon`` edge after it, or the sixth when its synchronizer first takes the old value. A capture begins at that edge, or at the write edge of a start-now write. A capture that begins at edge S takes the sample captured at S - 1 as x(0) of buffer 0, and its loop buffers begin with the first window whose last edge is S - 4 or later. A chirp start or a core reset while ``clk_mon`` is stopped may give one chirp start when the clock restarts, which starts a capture if one is armed to start on a chirp. Clearing armed stops a running capture. A write clears done, unless a capture ends in the write's cycle. Writes that meet a chirp start or a capture's end are given below.
   * - 0x200D
     - ``TRACE_STATUS``
     - RO
     - [0] capture running, [1] capture done. Done is set at the edge at which the last buffer of a capture takes its 256th word, and stays set until a later ``TRACE_CONTROL`` write.

Writes that meet an event
~~~~~~~~~~~~~~~~~~~~~~~~~

A monitor register write takes effect at one ``clk_mon`` edge, the write edge. Three internal events change a register that a write also changes, and can fall on the same edge: the two edges of a bias loop's update, a chirp start and the end of a capture. No outcome below hides a finished capture. A write one cycle before or after the event is an ordinary write and meets nothing.

A loop update takes two edges after the window's last edge e, the edge at which the cycle count reaches a multiple of 2^w (see the plan, Bias controller). At the first, e + 2, S_i takes its integral step, and at the second, e + 3, W_i takes S_i >> 8 plus the proportional step.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Write and event on one edge
     - Outcome
   * - ``BIASi`` write, first edge of loop i's update
     - S_i = 256 W and W_i = W, the written word. The second edge leaves W_i as written, so the whole update is cancelled and the loop resumes at the next window's update from the written state.
   * - ``BIASi`` write, second edge of loop i's update
     - S_i = 256 W and W_i = W. The integral step taken at the first edge is overwritten, so again the whole update is cancelled.
   * - ``TRACE_CONTROL`` write with armed set (bit 0 = 1), chirp start
     - A capture starts if armed and start on chirp were set before the write and no capture runs, whether done was set or not, because the write rearms the chirp start in its own cycle. The written settings apply from the next edge. Release 1.0 lost this chirp start.
   * - ``TRACE_CONTROL`` write with armed clear, chirp start
     - No capture starts, and a running capture stops.
   * - ``TRACE_CONTROL`` write, the capture's last buffer write
     - The capture ends and done is set, whatever the write holds. A write that clears armed then leaves the complete capture in the buffers. A write of start now (0x3) is ignored, because the capture still runs on that edge, so no new capture starts. Release 1.0 cleared done here, so a host that polled ``TRACE_STATUS`` could wait forever.

The other settings are taken at fixed points of a window rather than at the update's two edges. The invert bits of ``LOOP_CONTROL`` are applied to the sum at e, and the gains of ``LOOP_GAIN`` give both steps at e + 1, so a write from e (invert) or e + 1 (gains) on is first used by the next window. The enable bits of ``LOOP_CONTROL`` and the dither amplitude d_i are read at each edge of the update, so a write on the first edge gives the integral step under the old value and the word step under the new one (a loop disabled on the first edge keeps its stepped S_i and its old W_i). A ``DITHER_PERIOD`` write changes the window at once, and the window in progress ends at the next count that closes the new window. A trace read is answered from the buffers only while no capture runs, but a capture may start in the cycle in which a read takes its buffer's macro. A loop word that falls in that cycle is not written to that buffer, so it holds windows n + 1 to n + 256 where the other loop buffers hold n to n + 255. The capture then ends one window later, except with windows shorter than 8 cycles, where buffer 0 sets its end. Buffer 0 never skips a word. A host that reads the trace buffers while start on chirp is armed should clear armed first.

In the core domain, a sticky ``CORE_STATUS`` flag that is set and cleared on one edge stays set. A profile or gain write that commits on the edge at which the sequencer accepts a trigger is taken by the next chirp, and a table access that reaches the sequencer in the cycle of a trigger is refused with busy.

Trace words are read with the trace read command at address 0x3000 + 512 b + 2 w + h, for buffer b (0 to 3), word w (0 to 255) and half h (0 for bits [31:0], 1 for bits [63:32]).

Resets
------

Each reset port is asynchronous and acts on its own domain only. A is the first rising edge of the domain's clock at which the reset pin is sampled low, and R the first after it at which the pin is sampled high. SRAM contents survive every reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect and first accepted transfer
   * - ``rst_core_n``
     - Core registers return to their reset values and a running chirp stops at edge A + 3, from which the DAC buses drive 0 and ``mark_start`` is low. The core half of each link is reset by the link handshake, and an outstanding split access on the core link returns aborted. A trigger captured from edge A to R + 2 is ignored and sets no flag, and one captured at R + 3 or later is accepted. Ring accesses to the core domain whose byte 0 is captured 16 ring cycles or more after ``rst_core_n`` rises are accepted.
   * - ``rst_mon_n``
     - Monitor registers return to their reset values, the bias words hold 0x8000 with no strobe, samples are dropped and a trace capture stops. An outstanding split access on the monitor link returns aborted. Samples captured at edge R + 2 or later are used. Ring accesses to the monitor domain whose byte 0 is captured 16 ring cycles or more after ``rst_mon_n`` rises are accepted.
   * - ``rst_ring_n``
     - Ring registers return to their reset values at edge A + 2, from which ``ring_out_frame`` is low, both links are reset and outstanding split accesses are forgotten. A frame whose eighth byte is captured at edge A or earlier is acted on, and its status byte leaves only if it is launched before A + 2. One whose eighth byte is captured at A + 1 or later is not acted on. Nothing is acted on or forwarded until ``ring_in_frame`` has been captured low at edge R + 2 or later, so the first frame acted on and forwarded has its byte 0 captured at edge R + 3 or later. Accesses to the core and monitor domains whose byte 0 is captured at edge R + 16 or later are accepted, and earlier ones may return busy. Core and monitor registers keep their values.

A reset of one domain alone may be as short as one edge of its clock, and resets may follow one another at any spacing. The link reset then completes after the last of them, and words queued on a link before its reset are dropped, never taken late or twice. Resets of the ring domain and of the core or monitor domain that are held at the same time must stay held together for at least 24 ring cycles, as they are at power-up. Lancelet-DDS plan, section Crossings, gives the link handshake and the derivation of these figures (release 1.2; in releases 1.0 and 1.1 two monitor resets shorter than four clk_mon cycles could leave the monitor link out of step, finding R5-6).

Leaving scan shift needs a reset of every domain, held together for at least 24 ring cycles, before functional use.
