Lancelet-DDS plan
=================

Lancelet-DDS makes the transmit waveform of the lidar transceiver. Its lane count ``LANES`` is the sizing parameter, planned at 8 and accepted from 4 to 10, and the block is built with four lanes. Each lane produces one I and one Q sample per core clock, so each arm of the optical IQ modulator gets 4 x 1.475 = 5.9 GS/s. A lane runs a quadratic-phase recursion, turns the phase into cosine and sine through quarter-wave tables, scales the result and predistorts it through an arcsine table for the DAC. A bias controller on the monitor clock holds the modulator at its operating point with three pilot dithers, and a byte-wide register ring configures the block, loads its tables and reads its traces back. The block is one flat level on ASAP7.

We chose four lanes from trial synthesis. The landed RTL gave 145,950 cells at eight lanes and 89,833 at four, about 14,000 cells a lane over a common part near 33,700, so five lanes would come near 104,000 against the planned 82,000 instances. The RTL, the model and the testbenches stay correct for any lane count from 4 to 10. The sizing runs are recorded with the runs.

The ports, registers and ring protocol are in the interface document. This document describes what the block computes, how it is pipelined and clocked, and how it is laid out. The folding, the truncation spur bound and the parallel accumulator structure follow "A Study of High-Speed Direct Digital Frequency Synthesizer Solutions in CMOS Technology", sections 1.2, 3.1 and 3.2.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Quantity
     - Format
     - Meaning
   * - Phase P, start phase P0
     - 40 bits, unsigned
     - Turns times 2^40, wrapping
   * - Frequency F, start frequency F0
     - 40 bits, two's complement
     - Turns per sample times 2^40, wrapping
   * - Slope s
     - 40 bits, two's complement
     - Frequency step per sample
   * - Lane increment H
     - 40 bits
     - Phase step of one lane per cycle
   * - Segment length
     - 24 bits, unsigned
     - Samples, at least 16 where used
   * - Phase word
     - 18 bits
     - P[39:22]: 2 quadrant, 8 address and 8 fraction bits
   * - IQ skew
     - 16 bits, two's complement
     - 2^-18 turn, added to the Q phase word
   * - Sine y
     - 17 bits, two's complement
     - -32767 to 32767 for -1 to 1 with the specified table, -65408 to 65408 for any table word
   * - Amplitude A
     - 16 bits, unsigned
     - A / 65536
   * - Arm gain G
     - 16 bits, unsigned
     - G / 32768, so 0x8000 is unity
   * - Scale K
     - 16 bits, unsigned
     - (A G) >> 16, K / 32768
   * - Arm offset O
     - 16 bits, two's complement
     - Added after scaling, same units as y
   * - Field w
     - 16 bits, two's complement
     - Saturated, w / 32768 of full field
   * - DAC code
     - 10 bits, two's complement
     - -511 to 511, field sin(pi/2 code / 511)
   * - Table word
     - 32 bits
     - Value [15:0] and slope to the next entry [31:16], two's complement

All arithmetic is wrapping unless saturation is named, and every right shift of a signed value rounds toward minus infinity. Intermediate results before a saturation or clamp are kept at full width, so nothing wraps before it is limited. Table values are rounded half up.

The chirp
---------

A profile holds F0, P0, the amplitude A, a segment count N from 1 to 4, and N segments of slope s_j and length L_j. The chirp has L = L_1 + ... + L_N samples, and segment j covers samples T_(j-1) to T_j - 1 with T_0 = 0 and T_j = L_1 + ... + L_j. Per sample the recursion is

    f(0) = F0,  p(0) = P0,  f(t+1) = f(t) + s(t),  p(t+1) = p(t) + f(t)

where s(t) is the slope of the segment that holds sample t. The reference model computes exactly this, sample by sample.

With L lanes (the parameter ``LANES``, 4 to 10, built at 4), lane k carries samples t = Ln + k, so its registers hold F_k = f(Ln+k) and P_k = p(Ln+k) in cycle n. Inside a segment the lane steps F_k by L s and P_k by H_k = L F_k + (L(L-1)/2) s, which is 4F_k + 6s at four lanes and 8F_k + 28s at eight. F_k, H_k and P_k are 40 bits. Both loops are one two-input 40-bit add behind a load multiplexer. H_k is a feed-forward register, H_k(n+1) = L F_k(n) + G(n+1), where G(n+1) = L (F_k(n+1) - F_k(n)) + (L(L-1)/2) s is prepared ahead from the slopes alone, so the phase loop never adds three operands. Inside a segment G is (L(3L-1)/2) s, which is 22s at four lanes and 92s at eight. When L is not a power of two, L F_k costs a shift-and-add in the feed-forward path, and only L = 4 is built and timed.

The start values for lane k are F_k = F0 + k s_1 and P_k = P0 + k F0 + (k(k-1)/2) s_1. They are computed in each lane from the broadcast F0, P0 and s_1, which needs T_1 >= L - 1 and holds for every accepted profile.

Segment boundaries
~~~~~~~~~~~~~~~~~~

A boundary at sample T (the first sample stepped with the new slope) touches lanes in two different cycles. Lane k mixes the old slope s_a and the new slope s_b in cycle n_k = floor((T-k)/L), with c = (T-k) mod L old steps. That cycle steps

    F_k by c s_a + (L-c) s_b
    P_k by L F_k + (c(L-1) - c(c-1)/2) s_a + ((L-c)(L-c-1)/2) s_b

and a lane with c = 0 steps wholly with the new slope in cycle n_k, with no mixing. Lanes above T mod L therefore mix one cycle before the lanes below it, and lane T mod L does not mix. At eight lanes a boundary at T = 19 has lanes 4 to 7 mix in cycle 1 (c = 7 to 4), lanes 0 to 2 mix in cycle 2 (c = 3 to 1), and lane 3 change slope cleanly at cycle 2. At four lanes the same boundary has every lane in cycle 4, with c = 3, 2 and 1 for lanes 0 to 2 and lane 3 clean. Each lane computes its own n_k, c and mixed increments from the broadcast T_j and slopes, so the sequencer only broadcasts and counts.

In the lane the mixed increments are written around E = s_b - s_a. In the mixing cycle F_k steps by L s_a + (L-c) E and G by (L(3L-1)/2) s_a + ((L-c)(L-c-1)/2) E, and in the cycle after G is (L(3L-1)/2) s_b - L c E. Each of these is one short carry-save tree of the registered slope terms and shifted copies of E, resolved by a plain adder a cycle before use.

Segments of at least 16 samples keep every lane's step across at most one boundary and leave the start values valid. The sequencer checks the profile when it is written: a profile with N outside 1 to 4 or a used segment shorter than 16 samples is invalid, and a trigger on it is ignored and flagged. A segment count is used in place of zero-length segments, because two boundaries on one sample would mix three slopes in one step.

The 16-sample minimum also bounds how early a lane mixes. The first boundary mixes no earlier than cycle floor((16-k)/L), which is cycle 3 at four lanes and cycle 1 at eight, and the lane's schedule counter only starts at cycle 3. The lane therefore folds any earlier mix into its start values: a mix in cycle 2 into the first G it schedules, a mix in cycle 1 into H(1), and a mix in cycle 0 into H(0), H(1) and the first frequency step. Two cases appear only above eight lanes, where a segment of 16 samples spans less than two cycles:

* A lane can mix in its first step. At ten lanes, with F0 = P0 = 0 and a 16-sample first segment with s_1 = 1 and then s_2 = 3, lanes 7 to 9 have n_k = 0, and lane 9 must reach f = 25 and p = 177 at sample 19. In-segment start values would give 19 and 171.
* Two boundaries can mix in adjacent cycles of one lane, so the G after the first mix also carries the second mix, (L(3L-1)/2) s_b - L c E + ((L-c')(L-c'-1)/2) E', with E' and c' of the second boundary. The lane then keeps E' in a register of its own.

Neither case can occur at four lanes, so the built lane carries none of their logic.

Lookup and output
~~~~~~~~~~~~~~~~~

For each sample the phase word is x = P[39:22]. I is the sine of x + 0x10000 (a quarter turn, so the cosine of the phase) and Q is the sine of x + sign-extended ``IQ_SKEW``.

The sine of an 18-bit word x = {q[1:0], a[7:0], f[7:0]} is folded into one quarter wave. When q[0] is 1 the address and fraction are complemented, {a, f} = ~{a, f}. The table entry a gives the value V and the slope S, and

    m = V + ((S f) >> 8),   y = q[1] ? -m : m

The quarter-sine table holds V[i] = round(32767 sin(pi i / 512)) and S[i] = round(32767 sin(pi (i+1) / 512)) - V[i] for i = 0 to 255. The complement instead of the exact mirror shifts the folded phase by one LSB of 2^-18 turn in two quadrants, which is 98 dB below the carrier and well inside the budget.

Each arm is then scaled and offset. K = (A G) >> 16 is prepared once per chirp, and

    w = sat16(((y K) >> 15) + O)

where sat16 limits to -32768 to 32767. The arcsine stage takes u = ``|w|``, limited to 32767, with address u[14:7] and fraction u[6:0]:

    r = V + ((S u[6:0]) >> 7),   code = (r + 16) >> 5

negated when w is negative, and clipped to -511 to 511. The arcsine table of an arm holds V[i] = round(32 C (2/pi) asin(i/256)) and S[i] = round(32 C (2/pi) asin((i+1)/256)) - V[i], where C is the arm's DAC code for full field (511 unless the arm's modulator is calibrated otherwise). The I and Q arcsine tables are loaded separately so that each arm can carry its own C.

Spur budget
~~~~~~~~~~~

Spurs are judged in the bit-true model on the optical field, sin(pi/2 code/511) of each DAC word, and not on the DAC words themselves. The arcsine words of a tone carry a large third harmonic by design (about -51 dBc at amplitude 0.25), which the modulator's sine transfer removes. The model takes a tone or chirp at field amplitude 0.2 of full scale or more, applies a Blackman-Harris window over a whole number of periods, and requires every spur below -60 dBc relative to the carrier. Tones are judged on each arm and on I + jQ. A chirp is judged after dechirping by its exact phase, so that its carrier falls into one bin, as the receiver sees it.

A tone whose period is a whole number of samples concentrates the 10-bit quantization error into a few bins (section 1.2.3 of the dissertation). In the model a period of 16 samples gives -46 dBc at field 0.2 and -57 dBc at 0.7, and periods up to 1024 samples still miss -60 dBc at fields of 0.2 to 0.3. Tones with periods under 2048 samples are therefore reported and not held to -60 dBc. Tones whose period is a whole number of samples of 2048 or more are held to the bar and miss it at fields from 0.2 to about 0.26, because the quantization error of one period falls on a few harmonics near 2 pi times the crest code (about 405 at field 0.2). The worst seen is -57.4 dBc at field 0.205 and -58.9 dBc at field 0.2, and an exact arcsine rounded to 10 bits misses alike, so the miss is open. At field 0.2 the margin of the other tones is under 1 dB, set by quantization alone. The model's test set includes a period-16 tone, which is seen to fail the -60 dBc bar, and whole-period tones of 2048 samples and longer at several phases, of which those that miss are listed as expected failures.

Core pipeline
-------------

The edges are numbered from the trigger's capture. Every stage is one register bank, and the table reads are address register to data register in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - ``trig_start`` and ``trig_profile`` captured by their pin registers at the north edge
   * - 1
     - Transport to the sequencer in the middle band
   * - 2
     - Acceptance, profile read into the broadcast registers, K prepared
   * - 3
     - Transport to the lanes
   * - 4
     - Lane start values and first increments
   * - 5
     - Accumulators loaded with sample values of cycle 0
   * - 6
     - Phase offset add and fold, quarter-sine macros latch the address
   * - 7
     - Quarter-sine data register
   * - 8 to 10
     - Slope times fraction, interpolation add, quadrant sign
   * - 11 to 12
     - Multiply by K
   * - 13
     - Arm offset add, the part of y beyond 16 bits (2 c K, with c = y[15] - y[16]), and saturation
   * - 14
     - Arcsine macros latch the address
   * - 15
     - Arcsine data register
   * - 16 to 18
     - Interpolation, rounding, sign and clip to 10 bits
   * - 19
     - DAC pin registers and ``mark_start`` register

A receiver samples the first word at edge 20, so the latency is 20 cycles from pin to pin. An earlier draft launched the DAC at edge 20 behind a spare transport stage, which made 21 cycles at the pins. That stage was removed, and the arcsine macros and the clip stage sit close to the east edge instead.

The engine is busy from the edge at which the sequencer accepts a trigger (edge 2) through edge C + 14, when the last sample's arcsine read has been taken. A trigger that reaches the sequencer while it is busy is ignored, so the earliest accepted trigger after one at edge 0 is captured at edge C + 13. Table accesses are served only while the engine is idle. The amplitude product K of a new chirp is therefore never prepared while samples of the previous chirp still wait for it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 10 40 20

   * - Macro
     - Count
     - Content
     - Domain
   * - fakeram7_256x32, quarter sine
     - 8
     - Two per lane, same content
     - clk_core
   * - fakeram7_256x32, arcsine
     - 8
     - One per arm and lane
     - clk_core
   * - fakeram_256x64, trace
     - 4
     - Monitor samples and the three loops' states
     - clk_mon

Every macro sits behind ``lancelet_sram_256x32`` or ``lancelet_sram_256x64``. The wrapper holds ``ce_in`` low while ``scan_en`` is high, so scan shift never writes a table. The kit's model drives X on a read with ``ce_in`` low, so the lane tables are enabled in every functional cycle and their outputs are used only in the cycle after a read. A table write goes to every macro of its class at one address in one cycle, taking the place of that cycle's read.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - From, to
     - Scheme
     - Carries
   * - ring to core, ring to monitor
     - Asynchronous FIFO, eight entries, Gray pointers, qualified data
     - Register writes, table writes, read requests
   * - core to ring, monitor to ring
     - Asynchronous FIFO, four entries
     - Split access results
   * - core to monitor
     - Toggle synchronizer
     - Chirp start, for trace triggering
   * - each link
     - Request and acknowledge, level synchronizers
     - Link reset

Synchronizers are three stages into clk_core and two into the other domains, behind ``lancelet_sync``. The crossing constraints bound every path between two clocks to one period of the receiving clock, with clock latency ignored. That lets a FIFO word settle before the pointer that releases it, but a Gray pointer needs more. Its synchronizer can sample it while a step is still in flight, and it then takes the old or the new value only if the pointer never steps twice within the bound of its path. The fewest cycles between two steps of each pointer, in the clock that launches it, are given below for the worst traffic the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 14 14 12

   * - Pointer
     - Stepped by
     - Fewest cycles
     - Interval (ns)
     - Receiving period (ns)
     - Launching period (ns)
   * - core request, write
     - ring push
     - 9
     - 45
     - 0.678
     - 5
   * - core request, read
     - core pop
     - 6
     - 4.07
     - 5
     - 0.678
   * - core response, write
     - core push
     - 3
     - 2.03
     - 5
     - 0.678
   * - core response, read
     - ring pop
     - 1
     - 5
     - 0.678
     - 5
   * - monitor request, write
     - ring push
     - 9
     - 45
     - 2.5
     - 5
   * - monitor request, read
     - monitor pop
     - 2
     - 5
     - 5
     - 2.5
   * - monitor response, write
     - monitor push
     - 3
     - 7.5
     - 5
     - 2.5
   * - monitor response, read
     - ring pop
     - 1
     - 5
     - 2.5
     - 5

The ring acts on a frame at its eighth byte, and frames are separated by at least one idle cycle, so it pushes a request at most every nine ring cycles. It takes a response in every cycle in which one is valid, so responses that queued up leave on consecutive edges. The far ends only reach their own limits once several requests have queued, which the interface allows while a far clock is stopped (up to eight posted writes, or split accesses that cancel one another). The core keeps each request for six cycles before it pops the next. A granted table access is answered in the cycle in which the core becomes free, so a register read queued behind it pushes its answer three cycles later. After a refused table access the next answer can follow four cycles later, and after a read six. The monitor pops a queued write every other cycle. A read is answered two cycles after its pop, a trace read no sooner, and the next pop follows one cycle after the answer, so the monitor pushes at most every third cycle.

With the receiving period as the bound, three pointers are not safe. The read pointer of the core request FIFO (4.07 ns) and the write pointer of the core response FIFO (2.03 ns) can step twice within one ring period, and the read pointer of the monitor request FIFO steps once every ring period exactly, with no margin. In ordinary traffic these pointers move at the ring's frame rate, because each far end empties its FIFO within a frame, but that holds only because of the frame length and the one outstanding split access per link. The four pointers that the far ends launch into the ring must therefore be bounded to their launching period, 0.678 ns from the core and 2.5 ns from the monitor, which is at most half of their interval. Release 1.0 was signed off with the receiving period on them. Release 1.1 adds the launching-period bounds in its own functional constraints (constraints/eco1/link_pointers.sdc) and is signed off with them, on the same layout. The monitor's response write pointer would pass with the receiving period, but the same rule keeps all four alike. The pointers that the ring launches already pass with a wide margin.

A clear is not a step. The link-reset handshake holds the other half's pointer synchronizer in reset for the whole clear, so a pointer that returns to zero is never sampled in flight. Each FIFO asserts the fewest cycles of the table for both of its pointers (``WR_INTERVAL`` and ``RD_INTERVAL``, which the link sets for each of its ends), so any testbench run in which an end steps a pointer sooner fails.

A link is reset by request and acknowledge, because the two halves of an asynchronous FIFO cannot clear at the same instant. Each half drives three levels to the other: its request, its restart and its acknowledge of the other half's request. The handshake below is that of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - State of a half
     - Request
     - Leaves when
   * - ``IDLE``
     - low
     - its domain is in reset: to ``REQUEST``, or to ``OWED`` while it still reads the acknowledge high
   * - ``OWED``
     - low
     - it reads the acknowledge low, to ``REQUEST``
   * - ``REQUEST``
     - high
     - it reads the acknowledge high with its domain out of reset, to ``DRAIN``, and clears its FIFO ends on that edge
   * - ``DRAIN``
     - low
     - its domain is in reset, as from ``IDLE``, or else it reads the acknowledge low, to ``IDLE``

The acknowledge that a half drives is the other half's request, synchronized and registered, with no reset and no condition, and the state table reads the acknowledge that the other half drives. A reset takes precedence over every other entry of the table. The restart is high while the half's domain is in reset or the half is not in ``IDLE``. A half does not run (no push, no pop, no edge detection) and holds its pointer synchronizers while it sees the other half's request or restart, and clears its FIFO ends while it sees the request. It runs only in ``IDLE``, out of reset, with the acknowledge it reads low and neither level of the other half in view. A far end that has taken a request drops it, and any answer not yet pushed, when its half stops running, so a result from before a link reset never reaches the ring.

The handshake keeps one rule: a half changes its request only after it has read the echo of the last change. The request falls once the acknowledge has been read high, and rises once the acknowledge of the previous request has been read low, which is what ``OWED`` waits for. The acknowledge follows the request and nothing else, so it too changes only after the request has. A reset does not touch the levels. It only makes the half owe a request, which it raises when the rule allows. Each request and its acknowledge therefore run through whole four-phase cycles, and every acknowledge that a half reads answers its latest request, whatever the widths of the reset pulses, their number and spacing, and the ratio of the clocks. In releases 1.0 and 1.1 a reset raised the restart level and reset the acknowledge at once, before the other half had seen their last change. Two short monitor resets could then let the monitor half finish its link reset on the acknowledge of an earlier request, while the ring half had still to clear (finding R5-6 of the design review).

Nothing has a history at power-up, and a four-state simulation must still find every level known. The acknowledges and the level synchronizers have no reset and flush from the requests. The state, request and restart flops take a value from the joint rule: a half that has been in reset on five consecutive edges of its own clock, and has seen the other domain's reset on each of them, goes to ``REQUEST`` at once (``JOINT_CYCLES`` = 4 edges before the present one). The other domain's reset is taken straight from that domain's reset synchronizer through a level synchronizer of its own, so the view is late by at most S + 1 edges of the seeing clock (three in the ring and the monitor, four in the core). Five consecutive edges on which both the half's own reset and its view of the other reset are high therefore mean that the two resets really overlapped; a string of short pulses on the other side cannot fire the rule, because the half's own reset must be high on every edge counted. The joint rule is the one place where a request can rise without its echo. Resets of the ring and a far domain that are held together must therefore stay held together until each half has seen the other's reset, raised its request by the joint rule and read the echo: three rounds in each of which both clocks tick at least eight times, which the interface gives as 24 ring cycles at the pins. Power-up holds every reset that long. A reset of one domain alone needs no width, and any number of them may follow each other.

The time from the end of a reset to a ready link follows from the synchronizer depths. A level that changes at an edge of one clock is read by the other after at most S + 1 of its edges, S being the depth of its synchronizer (two into the ring and the monitor, three into the core), since the first stage may take the old value once. A registered echo adds one edge. The table counts from the edge at which the domain's synchronized reset falls, for a link that was settled before the reset and a reset long enough for its request to be acknowledged. The far domain's reset synchronizer adds at most three monitor or four core edges from the pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step after the far reset falls (edge E)
     - Far edges
     - Ring edges
     - Monitor link (ns)
   * - far half reads the acknowledge outside reset, clears and drops its request (``DRAIN``)
     - 1
     -
     - 2.5
   * - ring reads the request low and drops its acknowledge
     -
     - 2 + 1 + 1
     - 20
   * - far half reads the acknowledge low, goes to ``IDLE`` and drops its restart, and runs
     - S + 1 + 1
     -
     - 10
   * - ring reads the restart low and runs
     -
     - 2 + 1
     - 15
   * - total
     - S + 3
     - 7
     - 47.5

At the nominal clocks the monitor link is ready 47.5 ns (9.5 ring cycles) after E and at most 55 ns after ``rst_mon_n`` rises, and the core link 39.1 ns and 41.8 ns (S = 3, 0.678 ns core cycles). Shorter resets and ring resets take longer, because the request is acknowledged only after the reset ends, or the far half must also read the ring's restart low:

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Reset
     - Edges after it falls
     - Monitor link (ns, from the pin)
     - Core link (ns, from the pin)
   * - far domain, long enough to be acknowledged
     - 7 ring, S + 3 far
     - 47.5 (55)
     - 39.1 (41.8)
   * - far domain, one edge
     - 11 ring, 2S + 4 far
     - 75 (82.5)
     - 61.8 (64.5)
   * - ring, long enough to be acknowledged
     - 5 ring, 2S + 3 far
     - 42.5 (57.5)
     - 31.1 (46.1)
   * - ring, one edge
     - 8 ring, 3S + 5 far
     - 67.5 (82.5)
     - 49.5 (64.5)
   * - either, released while its half is in ``DRAIN`` from an earlier reset
     - 15 ring, 3(S + 2) far
     - 105 (112.5)
     - 85.2 (87.9)

The last row is the worst case. A reset that is released while its link is still finishing the link reset of an earlier one can find its half in ``DRAIN``, and the half then owes a request, waits for the acknowledge of the earlier one to fall and runs a whole further cycle, two round trips more. The ring decides a posted or new split access's status, and pushes it, at the edge that captures byte 7, eight ring cycles after byte 0, so an access is accepted once the link is ready by then. The worst case, 22.5 ring cycles from the pin, thus needs byte 0 at 14.5 ring cycles, within the interface's 16, and a single reset of any width leaves a margin of at least 7.5 cycles.

While a link is in reset the ring refuses accesses to it with busy, and an outstanding split access on it returns aborted. The ring flags a far domain's reset in ``RESET_FLAGS`` while it reads the far reset level high, and in the cycle in which it first reads the far request high, which is the cycle before its acknowledge follows. The acknowledge has no reset, so a far request that stayed high through a ring reset is not taken as a new reset, but the level flags every far domain that is still in reset after the ring reset. Each split request carries a one-bit tag, so a result that belongs to a cancelled access is discarded.


Bias controller
---------------

The monitor sees the power of the modulator's output, P = a^2 + b^2 + 2ab cos(phi), where a and b are the arm fields and phi is the IQ phase set by the third bias. Each bias word carries a square-wave dither of amplitude d_i and period 2^p_i clk_mon cycles, r_i = +1 while bit p_i - 1 of the free-running cycle count is 0 and -1 otherwise. The dithered word is W_i + r_i d_i, limited as given below. The cycle count is 0 in reset and steps at every clk_mon edge from R + 2 (R as in the interface, section Resets), so the bias words launched at edge R + 2 + n carry the dither of count n.

The lock-ins accumulate the raw sample x (0 to 4095) signed by their references, delayed by D = ``REFERENCE_DELAY`` cycles to match the loop's latency. The sample captured at edge R + 1 + n is summed with count n, under the references of count n - D. With L the number of clk_mon cycles from the edge that launches a bias word to the edge that captures the first ADC sample showing it, the right delay is D = L + 1.

* loop 0: r_0(t - D)
* loop 1: r_1(t - D)
* loop 2: r_0(t - D) r_1(t - D)

Loop 2 uses the product of the first two dithers because the phase term 2ab cos(phi) carries phi only through the arms' joint dither. At the idle null both arm fields are the dithers alone, so the third dither's own correlation averages to zero for every phi, while the r_0 r_1 component is proportional to cos(phi) and vanishes at quadrature. The dither of loop 2 is still applied, so that a chirp's average also carries the phase slope.

The sums run over a window of 2^w cycles aligned to the cycle count, which must be a whole number of periods of all three dithers, so the other references cancel. At the end of each window the error e_i (the sum, negated where the loop's invert bit is set) updates loop i if it is enabled:

    S_i = clamp(S_i + (e_i >> ki), 256 d_i, 256 (65535 - d_i))
    W_i = clamp((S_i >> 8) + (e_i >> kp), d_i, 65535 - d_i)

S_i is the 24-bit integrator with eight fraction bits, and W_i takes the updated S_i. The window's last edge e is the edge at which the count reaches a multiple of 2^w. S_i is updated at e + 2 and W_i at e + 3, and the updated word is launched at e + 4. The first window after a monitor reset updates nothing. A shift of 31 still leaves -1 for a negative error, so the reset gains nudge an enabled loop very slowly. A write to ``BIASi`` sets W_i and S_i = 256 W_i, and a write on either edge of the loop's update cancels that update, so the written word holds until the next window. The word on the pins is clamp(W_i, d_i, 65535 - d_i) + r_i d_i, so neither a write near a rail nor a larger dither amplitude can wrap it.

Trace buffers
-------------

The four trace macros record, once armed and started by ``TRACE_CONTROL`` or by the synchronized chirp start:

* buffer 0: raw samples, four to a word, {n[15:0], x(n+3), x(n+2), x(n+1), x(n)} with n the sample count since the start
* buffers 1 to 3: one word per window of loop 0 to 2, {e_i saturated to 24 bits, S_i, W_i}, with S_i and W_i as they stand after the window's update

Each buffer stops when it holds 256 words, and the capture is done when all four have stopped. Disarming stops a running capture. The end of a capture sets done even in the cycle of a ``TRACE_CONTROL`` write, and a write that keeps armed set lets a chirp start in its own cycle through (release 1.1, see the interface, Writes that meet an event).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Root
     - Tree
   * - clk_core
     - East edge beside the keep-out
     - A BUFx16f beside the pin drives a trunk west along the middle band to a BUFx16f spine buffer at the mean x of the registers and clock gates, which drives one BUFx16f branch buffer at the centre of each band, north and south. Each register and clock gate hangs on the branch of its band, and the tree builder builds and balances a tree under each branch on the M5 wire estimate with BUFx4 to BUFx12f. Insertion delay at most 380 ps at SS.
   * - clk_mon
     - South edge
     - Local tree over the bias controller and a branch to the trace macros
   * - clk_ring
     - West edge
     - Local tree over the ring interface

The written skew schedule gives every SRAM clock pin one designed offset from its tree's mean register arrival, chosen at SS, because one branch cannot take independent offsets at two corners. A macro is the capture of its address and write paths and the launch of its read path. A late macro clock helps the address path and costs the read path and, at FF, the hold on every macro input. The address path (phase, skew add and fold) is the long side into the quarter-sine Q macros, at about +25 ps at SS with every pin at the mean, while their read data has over 200 ps to spare, so those four pins are written +15 ps late. Trace macro 3 is also written +15 ps, because no clk_mon leaf stands near its pin and the trace paths have over 1.7 ns of slack. Every other pin is written at the mean, where its paths close. The tree stage hangs each macro's own clock buffer on a net of the register tree, with delay cells where needed, and aims it at the written offset plus the routed drift of the wire to the pin (about a third of a picosecond early a micron). The schedule's check holds every routed arrival within 15 ps of its written value at SS, and within 100 ps of the tree mean at SS and FF, and hold at FF is repaired against the arrivals as built. Port registers stay within 30 ps of the tree mean, and other registers within 60 ps of each other.

Clock gates are ICGx1_ASAP7_75t_R behind ``lancelet_clock_gate``, with the test enable on ``scan_en``. Each lane has one gate for its datapath, and each bank of ring-written registers has one on its write enable. Every gate enable includes the domain's synchronized reset, so a gated register always sees its reset.

Every register has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. A reset of one domain returns that domain's registers to their defaults and nothing else, and table contents survive every reset.

Floorplan
---------

The core outline follows from synthesis. With A_scan the standard-cell area of the synthesized netlist with scan flops and A_mac = 16 x 351.1 + 4 x 702.2 = 8,427 um2, the core is (A_scan + A_mac) / 0.63 plus the 720 um2 keep-out, twice as tall as it is wide. Utilization is cells and macros over the core less the keep-out. The four-lane netlist has 83,401 cells and 12,903 um2 with scan flops, so the core is (12,903 + 8,427) / 0.63 + 720 = 34,579 um2, or 131.5 x 263.0 um, and the die with its 2.16 um margin is 135.8 x 267.3 um (36,302 um2).

From north to south the core has lane band A (lane 0), band B (lane 1), a middle band, band C (lane 2) and band D (lane 3). Each band is as tall as the synthesized area of the cells it holds needs at 63%, and a lane band is never lower than its macro row, a 0.2 um setback and a 1 um channel (43.2 um). A cell belongs to a band by its name (a lane, the bias controller, or a shared unit) or, for unnamed logic, by the nearest named cell through nets of up to 24 pins. The floorplan writes the band table and the floorplan check reports each band's utilization. For the four-lane netlist the lane bands are 43.2 um tall (a lane holds about 1,830 um2 of cells and 1,404 um2 of macros, so its minimum sets the height), band D is 48.1 um with the bias controller, and the middle band takes the remaining 85.3 um for about 4,800 um2 of shared logic, the trace macros and the keep-out. Equal bands would have left the lanes near 50% and the middle band over 80%.

* The keep-out is 30 um deep and 24 um tall, centered on the east edge, and blocks placement and routing on M1 to M7. A soft blockage of 3 um around it keeps global placement back from its corners, where turning routes overflowed. Every route between the parts of the block north and south of the keep-out passes west of it, so a strip 5 um wide beyond that halo, reaching 8 um past the keep-out's north and south sides, holds no cells.
* Each lane band holds its four 256x32 macros in one row, the quarter-sine pair west of the arcsine pair, each pair back to back with I in R0 (pins west) and Q in MY (pins east). The phase generator sits west of the macros, the interpolation and amplitude stages in the channel between the pairs, and the arcsine interpolation and output registers east of them by the DAC pins. North of the middle band a row keeps to the north edge of its band, south of it to the south edge, so that the rows of A and B, and of C and D, stand 2 um apart.
* The DAC pins follow the lanes along the east edge, lane 0 at the top, I before Q, bit 9 first, each lane's 20 pins in front of its own band. Lanes 0 and 1 lie north of the keep-out and lanes 2 and 3 south of it.
* The trigger and marker pins are on the north edge over the amplitude channel, the monitor ADC and bias DAC on the south edge, and the ring, resets and scan on the west edge.
* The middle band holds the ring interface at the west edge, the four trace macros in one row beside it, centered in the band so that routes pass above and below, and the sequencer, profile registers and ring-to-core FIFO between them and the keep-out. The bias controller sits in band D under the south pins.
* The 16 scan chains stay in their domains: 12 on clk_core (about 1,100 flops each), 2 on clk_mon (about 770) and 2 on clk_ring (about 580). With 15,864 flops no other split of the 16 chains gives a shorter longest chain.

Power
-----

M1 and M2 carry the rails, M5 and M6 the straps and M8 and M9 a mesh with the supply pins on M9. M6 and M8 both run east to west, so M7 straps join them, because stacked vias alone left most M6 straps cut off by the M8 straps and the keep-out (3.7% of drop in the first grid). Over the macros the M5 straps are four times denser than over the logic. Signals use M1 to M7 only. The macros' Liberty charges 1.345 pJ on each clock edge, which is 3.97 mW a 256x32 macro at 1.475 GHz and 1.08 mW a 256x64 macro at 400 MHz, above the specification's estimates of 1.8 mW and 0.8 mW. The drop analysis carries the Liberty figure and adds nothing on top. The 20 macros then draw about 68 mW and run near 11 W/mm2 over their rows, twice the block's average, so the straps over the macro rows are denser than the stock pitch. The static drop limit is 3% of the supply on each rail.

Timing budgets
--------------

The period is 677.966 ps. Setup is checked at SS (0.63 V, 100 C) with 5% OCV derates on cells and nets, 10% on the macros, which have a typical view only, and 20 ps of uncertainty on clk_core (75 ps on clk_mon and 150 ps on clk_ring). Hold is checked at SS and FF with 8 ps. The DAC outputs have 240 ps outside the block and the marker 300 ps, so the pin registers must launch near the tree mean. The flops and clock buffers use one Vt (LVT), and synthesis maps the logic to LVT and RVT. Timing repair in the layout may also use SLVT, which is capped at 25% of instances. Hold buffers stay under 7% of the standard-cell area.

The two sign-off modes are ``func`` and ``shift``. In ``func`` the SDC holds ``scan_en`` at 0 by case analysis, as the tester does in functional use, so the scan multiplexers pass functional data and the clock gates follow their enables. In ``shift`` all three roots run at 5.0 ns and ``scan_en`` is held at 1. The flow's own SDC leaves ``scan_en`` free, so that hold is repaired on the shift paths behind clock gates too, and it bounds the enable's fan-out by the shift period less the port budget and margin (2,850 ps). The port budget of ``scan_en`` therefore never has to be met within one core cycle, which it could not be across some 16,000 scan enables.
