Lancelet-DDS design review
==========================

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing case as found, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument. 

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - A boundary at T = 19 mixes lanes 4 to 7 in cycle 1 and lanes 0 to 2 in cycle 2. Mixing all lanes in one cycle left lane 7's frequency off by 4 (s1 - s2) for the rest of the chirp.
     - serious
     - Per-lane rule n_k = floor((T-k)/8), c = (T-k) mod 8, computed in each lane
     - bench ``boundary`` (every T mod 8); model per-lane check
   * - DR-02
     - P += 8F + 28s adds the live F register of the other loop, so the phase loop had three operands.
     - serious
     - Feed-forward H register from the previous F
     - placed timing at SS, run trial-3: the phase loop's endpoints at -18.4 ps, set by the load select's fanout, not the adder; routed timing by the sign-off command, run trial-11: setup met with +11.1 ps at SS (``runs/signoff_trial11.rst``)
   * - DR-03
     - Band D needed 133.8 um of macro width in a 148 um core, and a 24 um middle band could not hold the profile flops and start-value adders.
     - serious
     - 56 um middle band with the trace macros, ring and sequencer; start values per lane
     - run trial-3: placed utilization per band 61.4 to 69.5%; run trial-11 routed with no router violation and 66.8% utilization, layout picture
   * - DR-04
     - The arcsine words of a tone carry a third harmonic of -51 dBc at amplitude 0.25 and up to -22.5 dBc at 0.95, so -60 dBc on the DAC words fails by construction.
     - serious
     - Judge -60 dBc on the optical field sin(pi/2 code/511) for amplitudes of 0.2 and more, and report short-period tones apart
     - model spur test, with one case seen to fail
   * - DR-05
     - The trigger was captured at edge 0 and the DAC register loaded at edge 19 while the text said 20.
     - serious
     - Edge-numbered pipeline table (see R2-2 for the final count)
     - bench ``latency`` for every profile and after each reset
   * - DR-06
     - A ring-written bank behind a clock gate enabled only by its write enable kept its value through a core reset and stayed X after power-up.
     - serious
     - Every gate enable includes the domain's synchronized reset
     - bench ``reset_core`` and ``reset_mon`` (write, reset, read default); four-state reset check on the RTL (``make check-reset-rtl``), which passes
   * - DR-07
     - A monitor read during a monitor reset started a fetch that the held link dropped, and the ring answered pending forever.
     - serious
     - Busy when the domain is in reset or its FIFO is full; a link reset aborts the outstanding access
     - bench ``reset_mon``, ``split`` (FIFO full with clk_mon stopped)
   * - DR-08
     - After a core reset the core half cleared its write pointer one edge before the ring half saw the reset, and the ring returned a stale response as done.
     - serious
     - Link reset by request and acknowledge, near half frozen until the far half has cleared
     - bench ``reset_core``, ``reset_mon`` with links non-empty and a split read outstanding
   * - DR-09
     - Leaving ring reset at byte 3 of a frame forwarded five bytes, so the next block could take a data byte as a command.
     - serious
     - Wait for the frame flag low after reset, drop short frames, require a low cycle between frames
     - bench ``reset_ring`` (reset inside a frame, downstream bytes compared)
   * - DR-10
     - A table write waiting at the FIFO head during a 10 us chirp held about 250 later frames, and a popped write could still hit the chirp's last arcsine reads.
     - serious
     - Table accesses during a chirp are refused with busy; idle means drained through the last arcsine read
     - bench ``table`` (during a chirp and right after it)
   * - DR-11
     - Adding the specification's 1.8 mW estimate to the Liberty clock energy counted each macro twice.
     - serious
     - The drop analysis carries the Liberty figure; straps over the macro rows sized for about 11 W/mm2
     - flow estimate at placement, run trial-3: 1.81% VDD, 1.89% VSS; the sign-off command's drop analysis on trial-11: 1.78% VDD, 1.81% VSS (``runs/signoff_trial11.rst``)
   * - DR-12
     - With scan_en held at 1 the timer passes no edge through the clock gates, so the flow repaired no shift hold behind them.
     - serious
     - The flow's SDC leaves scan_en free; only the sign-off shift mode holds it
     - the sign-off command's shift-mode hold on trial-11, met at SS, TT and FF (``runs/signoff_trial11.rst``); scan shift simulation through all 16 chains of the routed netlist (``make check-scan-shift``)
   * - DR-13
     - A 40 ps SRAM clock offset at SS is about 22 ps at FF, outside a 15 ps tolerance checked against one value.
     - serious
     - The schedule gives each offset at SS and FF and is checked per corner. The RTL as built has its long path on the macro address, so the schedule now starts at zero offset. Revised by R3-2.
     - ``make check-clock-schedule`` on each routed layout: run trial-5 had four SRAM clock pins beyond 15 ps at SS (-2.7 to +23.6 ps); run trial-11 has -0.7 to +14.7 ps at SS and -1.1 to +12.1 ps at FF, all within 15 ps
   * - DR-14
     - Sizing from placed area gave 56 to 60% at the floorplan instead of 63%.
     - serious
     - Core from scan netlist cells and macros at 63% plus the keep-out; utilization excludes the keep-out
     - ``make check-floorplan`` at the floorplan (62.9%) and ``make check-cells`` after routing (66.8% in trial-11), keep-out outside the measure
   * - DR-15
     - A PI state of 65,535 plus a dither of 64 wrapped to 63.
     - minor
     - PI state clamped to [d, 65535 - d]
     - bench ``bias`` (both rails); model bias check
   * - DR-16
     - With a loop latency of half a dither period the lock-in correlation changes sign and the loop runs away.
     - minor
     - Programmable reference delay
     - bench ``bias``; model bias check
   * - DR-17
     - Scan shift data on ce_in and we_in rewrote all 36 macros.
     - minor
     - The wrapper holds ce_in low while scan_en is high
     - bench ``scan`` (tables read back after shift and reset)
   * - R2-1
     - At the idle null the arm fields are the dithers alone, so the third lock-in, signed by its own dither, reads zero for every IQ phase (60 degrees as well as 90). The phase information is in the r0 r1 component.
     - serious
     - Loop 2 is signed by r0(t-D) r1(t-D); its dither stays
     - bench ``bias`` (from 60 degrees, coupled power model); model bias check
   * - R2-2
     - Trigger pin register at edge 0 and DAC pin register at edge 20 are 21 registers, 21 cycles from pin to pin.
     - serious
     - Spare transport stage removed; DAC and marker launched at edge 19, latency defined pin to pin
     - bench ``latency``
   * - R2-3
     - A table write chose its status at ring edge 9 before the core could decide, so a write dropped by a trigger reported success and left one entry stale.
     - serious
     - Table writes are split accesses; a later frame collects done or busy
     - bench ``table``
   * - R2-4
     - Boundaries at samples 100 and 103 put three slopes into one lane step, and zero-length segments put two boundaries on one sample.
     - serious
     - Segment count in the profile, used segments at least 16 samples, an invalid profile's trigger is ignored and flagged
     - bench ``retrigger`` (invalid profiles), ``boundary``
   * - R2-5
     - A trigger during a chirp or its drain had no defined result, and an accepted one could replace the amplitude product before the old chirp's last samples were scaled.
     - serious
     - Engine busy through edge C + 14; a trigger before edge C + 13 is ignored and flagged
     - bench ``retrigger`` (edges C + 12 and C + 13)
   * - R2-6
     - A read of register B while a read of A was pending could return A's data as B's, or leave A's response blocking the link.
     - serious
     - One outstanding split access per link, identified by command and address; another address cancels it and its result is discarded by tag
     - bench ``split``
   * - R3-1
     - Four equal lane bands of 53 um and a 56 um middle band left each lane near 50% and the middle band with room for about 9,600 of the 33,700 shared cells, so the placer would spread the sequencer and FIFOs into the lanes.
     - serious
     - Each band's height follows from the synthesized area of the cells it holds (lane bands 43.2 um, band D 48.1 um with the bias controller, middle band 85.3 um), and the floorplan check reports each band's utilization
     - ``make check-floorplan`` on the placed layout of run trial-30: bands A to D at 61.0 to 67.1%, middle band 65.8%; layout picture of trial-30
   * - R3-2
     - A pin written at 0 ps for SS and -30 ps for FF gets about 0 ps at both corners from one balanced branch, so independent offsets at two corners cannot be built.
     - serious
     - One designed offset per pin, chosen at SS and written with its routed arrivals at SS and FF; the tree stage builds any written offset
     - ``make check-clock-schedule`` on run trial-30: five pins written at +15 ps land at +8.4 to +16.0 ps at SS, and every pin within 6.6 ps of its written offset at SS and within 16.0 ps of the tree mean at SS and FF; table ``views/clock_schedule_routed.csv``
   * - R3-3
     - The review's first wording had an early macro clock costing the macro's input hold, where a late one does, on every input pin.
     - minor
     - The plan gives both directions; the late offsets of the schedule are paid for by hold repair at FF
     - run trial-30: hold at FF +3.2 ps by the flow's extraction and +1.8 ps by the sign-off slack check after the late offsets are built, hold buffers 3.18% of the standard-cell area (``make check-cells``)
   * - R3-4
     - Two core resets about 2 ns apart during ring traffic: resetting the handshake's synchronizer stages let the core take a stale high acknowledge, pop an entry and execute phantom register writes.
     - serious
     - The request, restart and acknowledge sources and the handshake state are reset in their own domains, the synchronizer stages are not, and a half ignores its acknowledge after a reset until it has read it low
     - ring unit bench (two resets 2 to 47 ns apart on each link, resets inside each half of the handshake); bench ``reset_core``, ``reset_mon``, ``reset_ring``; ``make bench-case``; four-state reset check on the synthesized and routed netlists (``make check-reset-netlist``, ``make check-reset-routed``). The black-box benches did not catch a link copy with the stages reset, only its reset flags did.
   * - R3-5
     - L = 10, F0 = P0 = 0, a 16-sample first segment with s1 = 1 then s2 = 3: lane 9's in-segment start values give f = 19, p = 171 where the recursion gives 25 and 177.
     - minor
     - The start values use the same mixed rule as a boundary
     - model per-lane check at 4, 8 and 10 lanes; lane unit bench at 10 lanes (``make units``), with a phase generator that never mixes in cycle 0 refused (``make units-case``)
   * - R4-1
     - A ``BIASi`` write on the first edge of a loop update (d = 100, kp = 0, ki = 4): W took 0x4000 at the write edge and 0x0064 one edge later, while the same write in a quiet cycle kept 0x4000.
     - minor
     - A ``BIASi`` write on either edge of an update cancels that loop's update (interface, Writes that meet an event). A register per loop remembers a write for one cycle and turns the word step into a hold. Release 1.1, as an ECO
     - bench ``bias``: BIAS0 writes swept from one cycle before the first edge to one after the second, each edge hit, pins and read-back checked, then a BIAS1 and a BIAS2 write on the first edge with their loops on; fails on the 1.0 RTL on the first edge (pin 0x3500 where 0x3100 should hold) and passes on 1.1 (runs/eco1.rst)
   * - R4-2
     - Armed and start on chirp set, a ``TRACE_CONTROL`` write of 0x5 in the ``clk_mon`` cycle of a chirp start took the write branch of ``start``, and no capture started.
     - minor
     - A write that keeps armed set lets the chirp start of its cycle through, under the settings from before the write; a write that clears armed stops. Release 1.1, as an ECO
     - bench ``trace``: 0x5 writes one cycle before, on and after a chirp start, each expecting a capture; fails on the 1.0 RTL on the chirp start's edge and passes on 1.1
   * - R4-3
     - A ``TRACE_CONTROL`` write that keeps armed set, in the cycle of a capture's last buffer write, cleared done as active fell to zero, so ``TRACE_STATUS`` read 0 and a host polling for done would wait forever.
     - serious
     - The end of a capture sets done whatever the write in its cycle holds, a stop included. Release 1.1, as an ECO
     - bench ``trace``: stop, 0x5 and 0x1 writes one cycle before, on and after the last buffer write; fails on the 1.0 RTL on that edge (status 0x0 where 0x2 is due) and passes on 1.1
   * - R4-4
     - The crossing bounds were one period of the receiving clock, 5 ns from clk_core to clk_ring, for pointers launched at 0.678 ns, with a reason that did not hold.
     - minor
     - The plan's crossing section gives the fewest cycles between steps of each of the eight pointers. Of the four that the far ends launch, two step faster than a ring period (core request read 4.07 ns, core response write 2.03 ns), one steps exactly once a ring period (monitor request read, 5 ns) and one would pass (monitor response write, 7.5 ns), so all four are bounded by their launching period in release 1.1's constraints
     - spacing assertions in the link FIFOs, in every bench run of release 1.1; ``make eco1-bench-interval-case`` (a monitor end that pops every cycle) fails the ``split`` run on the assertion; sign-off slack of release 1.1 with the tighter bounds
   * - R5-1
     - The R4-1 cases checked only the written loop's word, so a cancel bit shared by the three loops would have held loop 0's word step under a BIAS1 write and passed.
     - minor
     - Bench only. The BIAS1 and BIAS2 trials on an update's first edge also require every other enabled loop to take its ordinary word step in that window and the next
     - bench ``bias``, at two clock phases; fault ``shared_cancel`` (sign-off faults check)
   * - R5-2
     - Every R4-2 trial armed with 0x5 before and stopped with 0x0 after, so done was always clear when the write met the chirp start, and a chirp term that kept ``~done`` would have passed.
     - minor
     - Bench only. Trials after a capture that ends by itself, with the rearm write of 0x5 one cycle before, on and after the chirp start
     - bench ``trace``, at two clock phases; fault ``chirp_keeps_done``
   * - R5-3
     - Stored and written values were both 0x5 in every R4-2 trial, so a start taken from the written start-on-chirp bit would have passed.
     - minor
     - Bench only. 0x5 written over 0x1 on the chirp-start edge gives no capture, and 0x1 over 0x5 gives one
     - bench ``trace``, at two clock phases; fault ``start_reads_written_bit``
   * - R5-4
     - The interface's summary of the collision table said that each outcome keeps the host's request, which is false for a start-now write on a capture's last buffer write.
     - minor
     - The summary keeps only that no finished capture is hidden, and the row says that start now on the end edge is ignored
     - document change (interface, Writes that meet an event)
   * - R5-5
     - The count of fast link pointers differed between the plan, the pointer constraints' comment and the ECO record.
     - minor
     - One wording, the plan's: two step faster than a ring period, one exactly once a ring period, one would pass
     - document change (pointer constraints' comment, ECO record, this table, README)
   * - R5-6
     - Found by the proof job of mutant survivor 18. The monitor half can finish a link reset on an acknowledge that the ring half raised for an earlier request: it leaves ARM on reading the acknowledge low while a high one for the earlier request is still in its synchronizer. With two ``rst_mon`` pulses shorter than four monitor edges, a few monitor cycles apart, while a link handshake is still finishing, the ring half sees the new request only after the monitor half is running again, clears its FIFO ends then, and the request FIFO's ends disagree: the monitor end takes a word the ring never pushed (all zero, a write to an unused address) and runs ahead of the ring's write pointer for up to 15 words, so a request pushed meanwhile may be taken late or, by reading the FIFO, twice.
     - serious (R6-1), closed in release 1.2
     - A handshake in which a half changes its request only after it has read the echo of the last change, the acknowledge follows the request with no reset, and a domain reset changes no level (plan, Crossings). Shipped as the second functional ECO on the 1.1 layout
     - ``make link-order``: neither half clears while the other runs, proved for both links; the 1.1 link refused at step LINK11_STEP. Bench ``reset_mon`` and ``reset_core``: the trace's two pulses replayed at the pins at three clock phases, with a write in flight and accesses from the first cycle after each pulse; fault ``release_1_1_link`` refused. ``make link-order-bench``: word order on both links in every bench run. ``make link-bounce``: BOUNCE_TRIALS trials with no half out of step, no word never sent and none taken twice. Record in ``runs/link_reset.rst``
   * - R6-1
     - The same flaw rated against the interface: the link can deliver a word that was never pushed, which breaks the stated order of posted writes, and the interface excludes no short reset. The same module serves the core link.
     - serious, closed in release 1.2
     - As R5-6, for both links
     - As R5-6; the proofs run at the core link's three-stage synchronizers as well as the monitor link's two, and the bounce bench sweeps ``rst_core_n``
   * - R6-2
     - ``make link-order`` failed on the shipped design and was kept out of CI, while the README said that ``signoff/pending`` held no open item.
     - minor, closed in release 1.2
     - ``make link-order`` is the proof on the 1.2 link and runs in ``make signoff``; the 1.1 link is its bad case, ``make link-order-case``, in CI
     - ``make link-order``, ``make link-order-case``
   * - R6-3
     - The bounce bench's counts of halves out of step, words never sent and words taken twice were printed and never failed a run, and its pin checks cannot see a word never sent.
     - minor, closed in release 1.2
     - The counts, and any order error of four checkers at the link FIFOs, are checks that must be zero; four sweeps of ``rst_core_n`` added
     - ``make link-bounce`` (ten sweeps); ``make link-bounce-case``: the 1.1 link refused
   * - R6-4
     - The link-order search held the clocks near 2:1, let the synchronizers resolve ideally and passed only bounded verdicts of 80 steps.
     - minor, closed in release 1.2
     - Both clocks free in their edge order, each synchronizer's first stage free to take the old value on the first edge after its input changes (a Gray pointer's until the next edge of the clock that launched it), resets of one edge or more on either side at any time, both links' depths, and PDR in place of a bounded search
     - ``make link-order`` (tests/link_reset)
   * - R7-1
     - Review of the 1.2 handshake. The plan's joint rule read as "seen the other reset on four consecutive edges" would fire on a string of short far resets that never overlap a ring reset, since a string of pulses looks like one level through the view's synchronizer, and a half would then raise a request before the echo of its last fall (one-edge monitor resets at 6, 31, 46 and 61 ns around a ring reset from 20 to 30 ns, and a similar case on the core link).
     - serious, plan wording
     - The RTL counts an edge only when the half's own reset is high on it too, so five consecutive edges with both high need a real overlap; the plan now says so, and gives the view's lateness as S + 1 edges (four in the core)
     - ``make link-order``: the proofs allow resets of one edge or more on both sides, and the joint rule's overlap assumption; ``joint_short`` shows the overlap rule is needed
   * - R7-2
     - The ready time after a ring reset left out the far half reading the ring's restart low (S + 1 far edges).
     - minor
     - 5 ring and 2S + 3 far edges (42.5 ns monitor, 31.1 ns core after the synchronized reset)
     - plan table; bench ``reset_ring`` accesses at R + 16
   * - R7-3
     - One-edge resets were missing from the timing table, and their margin on the 16-ring-cycle figure is smaller than stated.
     - minor
     - Rows added for one-edge far and ring resets and for a reset released in ``DRAIN``; the decision point of an access corrected to the edge that captures byte 7, which gives a worst case of byte 0 at 14.5 ring cycles
     - plan table; bench replays with accesses at 16 ring cycles after the last rise; ``make link-bounce`` from 16 ring cycles after the last rise
   * - R7-4
     - The precedence of a reset over reading the acknowledge low in ``DRAIN`` was not stated; with the other order a one-edge reset in ``DRAIN`` would be lost.
     - minor
     - A reset takes precedence over every entry of the state table, as in the RTL
     - ``make link-order``
   * - R7-5
     - Nothing in the plan made a far end drop a request it had already taken when its link is reset, so after a ring reset an old split result could carry the new access's tag.
     - minor
     - The far ends already drop an active access and an unsent answer when their half stops running (core registers kill it, monitor registers clear the response); the plan now says so
     - bench ``reset_ring`` and ``split``; ``make link-order-bench``
   * - R7-6
     - Wording: "its acknowledge" named both the level a half reads and the one it drives, and "stops popping" left out pushing.
     - note
     - Reworded
     - document change (plan, Crossings)
   * - R8-1
     - The plan keeps intermediates at full width before a saturation, but the quarter-sine interpolation and the quadrant sign kept 16 bits, so a legal table word whose interpolated value passes 32767 wrapped before the scale stage (V = 30000, S = 20000 at entry 100, fraction 240: code -84 where the formulas give 273).
     - serious, closed in release 1.3
     - The sine y takes 17 bits from the interpolation through the scale stage's products and sum, and the saturation stays in the scale stage
     - bench ``table`` (its wide-sine chirps on both arms, both signs and saturated); lane bench at 4, 8 and 10 lanes; the release 1.2 sine as a planted fault
   * - R8-2
     - The hand-off SDC of the functional mode was flattened from ``func.sdc`` alone and lacked the four link-pointer bounds that the mode is signed off with.
     - serious, closed in release 1.3
     - The flattened SDC of a mode carries every file of that mode in the sign-off configuration, and the views check refuses one that lacks or adds a command
     - views check with the sign-off configuration; ``make check-views-case``
   * - R8-3
     - Tones whose period is a whole number of samples of 2048 or more miss -60 dBc at fields from 0.2 to about 0.26, while the spur test held only tones of no whole period.
     - serious, open
     - None in this release. The miss is set by the 10-bit code word, and an exact arcsine rounded to 10 bits misses alike; it is listed in ``signoff/pending``
     - ``make model``: whole-period tones of 2048 samples and longer at several phases, those that miss listed as expected failures
