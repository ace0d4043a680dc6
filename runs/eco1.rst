First ECO, release 1.1
======================

A functional review of release 1.0 found three places in the monitor domain where a register write and an internal event on the same ``clk_mon`` edge gave a wrong or unstated result (R4-1 to R4-3 in the design review), and a crossing bound whose reason did not hold (R4-4). The fix is the block's first functional change after release, so it was made as an ECO on the routed database of trial-30 and not by a new run of the flow. The release's sources and flow stay as they were, and ``make gds`` still rebuilds the layout of trial-30 byte for byte (``final.def`` sha256 15cbe115).

The change
----------

The interface now gives the outcome of each collision (Lancelet-DDS interface, Writes that meet an event), and the patch ``eco/eco1/design.patch`` follows it:

* A ``BIASi`` write on either edge of a loop update cancels the update. A new register per loop remembers a write for one cycle, and the word step of the second edge becomes a hold.
* A ``TRACE_CONTROL`` write that keeps armed set lets a chirp start on its edge through, under the settings from before the write.
* The end of a capture sets done even under a ``TRACE_CONTROL`` write on the same edge.
* The ``ID`` register reads version 0x02 (0x0004024C).
* The link FIFOs assert the fewest cycles between steps of each Gray pointer (plan, Crossings), which is assertion-only RTL. The four pointers that the far ends launch into the ring are bounded by their launching period in release 1.1's functional constraints (``constraints/eco1/link_pointers.sdc``), because two of them step faster than a ring period when requests have queued, one steps exactly once a ring period, and only the fourth would pass with the ring period as its bound.

The reference model computes the loops and the chirps but not register writes, so it needed no change. ``make`` applies the patch to a copy of the sources in ``build/eco1/src`` and synthesizes the copy with the release's script and settings as the reference. Synthesis of the patched RTL gives 82,859 cells (15,867 flops) against the release's 83,401 (15,864 flops). It maps the whole netlist afresh for three changed modules, which is why the layout takes only the change and not the new netlist.

Finding the changes
-------------------

``make eco1-compare`` proves the release's synthesis against the patched one register by register. It finds 55 next-state functions that differ, and three registers that only the patch has:

::

   points that differ, with registers paired by name or behaviour (55): u_ring.reply_q[8]$_SDFFE_PP0P_:data,
   u_ring.reply_q[9]$_SDFFE_PP0P_:data, u_trace.write_address[0]$_SDFFE_PP0P_:data, ... and 51 more
   registers without partner (none found): golden u_bias.bias_written[0]$_SDFF_PP0_, ...[1], ...[2]
   48 points rest on registers without partner and were not compared in full

The 55 are the trace's ``active`` (4), ``write_address`` (32), ``sample_count`` (16) and ``done_q``, which all follow ``start`` or the capture's end, and bits 8 and 9 of the ring's reply. The 48 are the bias words, whose next state reads the new registers.

The release netlist has no names for internal nets, so ``eco/find_nets.py`` finds the nets that the change rewires or reads. It simulates the release netlist on 1,024 patterns of register values, half of them biased by ``eco/eco1/targets.py`` so that rare decodes (a write to one address, a buffer at its last word) occur, and half fully random, and takes the nets whose patterns equal a function written from the 1.0 RTL. A rewired function must be carried by exactly one net. The first version biased the ring address towards 0 only, took a net that decodes addresses 0 to 3 for the ID read, and set bit 9 in every ring register read; the proof below refused it and a netlist simulation showed the reads, so the stimulus now covers every ring register address. The anchors of the final run:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Signal of the 1.0 RTL
     - Net (polarity)
     - Use
   * - trace ``start``
     - _069221_ (inverted)
     - rewired: its one load, a buffer to the 52 start-dependent registers, moves to the new start
   * - ``capture_end``
     - _037521_
     - read by the new done logic
   * - ``control_write``, ``running``
     - _066786_, _037250_ (inverted)
     - read by the new start logic
   * - word update of loop 0, 1, 2
     - _076807_ (inverted), _066975_, _075429_
     - rewired: gated by the new register
   * - word hold of loop 0, 1, 2
     - _076619_, _066977_, _066667_
     - rewired: extended by the cancelled update
   * - ``bias_write`` of loop 0, 1, 2
     - _066648_, _066973_, _066654_
     - D of the new registers, with the reset
   * - ring decode cycle, register read
     - _038383_ (inverted), _038229_
     - read by the version logic, with address bits 0 and 1

The ECO stage
-------------

``eco/eco1/eco.tcl`` runs on the release's ``14_eco.odb``, the routed database before fill. It adds each gate on a new net, moves the loads of a rewired net onto it, and inserts a gate ahead of the D pin where a register's whole next state changes (``done_q`` and reply bits 8 and 9). The script traces scan chain 13 from its scan input, which runs through the monitor registers and the bias controller, and puts the three new registers between the two neighbours with a direct scan net and an ungated clock that lie nearest to them (``u_bias.word[0]`` and ``u_mon_regs.proportional_shift[1]``), so that no scan port changes its path. They take the clock leaf and scan enable of the register before them, and the chain grows from 769 to 772 flops. Each new cell starts at the mean place of the cells that drive it, and detailed placement legalizes the new cells with every release cell locked. The wires of every net whose pins changed are taken up and routed again incrementally. The release's fill and final steps then follow.

.. list-table:: Cells added
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - SDFHx1_ASAP7_75t_L
     - 3
     - ``u_bias.bias_written[0..2]``, on clock leaf ``clknet_leaf_13_clk_mon``
   * - AO21x2, AND2x2, OR2x2, INVx1
     - 13
     - bias loops: the new registers' D, the gated update and the extended hold of each loop
   * - OR4x1, NAND2x1, OA21x2
     - 3
     - trace start
   * - AO21x1
     - 1
     - trace done
   * - INVx1, AND4x1, AND2x2, AO21x1
     - 5
     - ID version bits 8 and 9
   * - INVx2, INVx1
     - 2
     - the monitor and ring resets' inverse, from their synchronizers' last stage

The stage took 5 seconds of routing: 7 violations after the first pass, none after the third. Legalization moved new cells by at most 1.5 um.

Proofs and checks
-----------------

``make eco1-equiv`` proves the ECO's routed netlist equal to the patched synthesis register by register (mode strict, scan_en held at 0, scan outputs left out), and its folded copy equal to the netlist itself. ``make eco1-equiv-case`` inverts the D of ``u_bias.bias_written[1]`` in a copy, and the proof refuses it (NOT-EQUIVALENT, exit 1).

::

   synth_final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register
   final_gates: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   synth_case:  Verdict: NOT-EQUIVALENT (exit 1)

The bench cases of the patch were seen to fail on the 1.0 RTL and pass on the patched RTL, in the simulator and in the sign-off command's Verilator runs. On the 1.0 RTL every run also fails its power-up ID read. Lines from the simulator:

::

   1.0, bias:   BENCH FAIL bias: BIAS0 write 0x3100 at clk_mon edge 51880, 0 from the first edge 51880 of loop 0's
                update: bias_word0 0x3500 in cycle 51882, expected 0x3100 held to cycle 52009
   1.1, bias:   bias: R4-1 BIAS0 write 0x3100 on the first edge of loop 0's update (write edge 51880, update edges
                51880 and 51881): pins and BIAS0 show 0x3100 until the next window, which gives 0x3508
   1.0, trace:  BENCH FAIL trace: R4-2 TRACE_CONTROL 0x5 write at clk_mon edge 9406 with armed and start on chirp set,
                chirp start expected near edge 9406 (write 0 from it): TRACE_STATUS 0x00000000, expected 0x1
   1.1, trace:  trace: R4-2 TRACE_CONTROL 0x5 write on the edge of the chirp start (write edge 9406, chirp start edge
                9406): TRACE_STATUS 0x1, a capture runs, TRACE_CONTROL 0x5
   1.0, trace:  BENCH FAIL trace: R4-3 TRACE_CONTROL 0x0 write 0 from (on the edge of) the last buffer write left
                TRACE_STATUS 0x00000000, expected 0x2
   1.0, every run: BENCH FAIL register 0x0000 reads 0x0004014c, expected 0x0004024c

A first sign-off run of the ECO, from a clean clone of commit 4c8a5e0, passed every check, but one new mutant survived: ``u_bias.bias_written[2]`` stuck at 0, because the bias run wrote only BIAS0 on an update. The run now also writes BIAS1 and BIAS2 on the first edge of the shared update with their loops on, and refuses that mutant:

::

   bias: R4-1 BIAS2 write 0x4200 on the first edge of loop 2's update (write edge 53160): bias_word2 shows 0x4200
         until the next window, which gives 0xffff
   mutant: BENCH FAIL bias: BIAS2 write 0x4200 on the first edge 53160 of loop 2's update: bias_word2 0xffff in
         cycle 53162, expected 0x4200 held to cycle 53289

The writes one cycle before and after each event pass on both RTLs, because 1.0 already behaves as the interface says there. R4-1's sweep hit every offset from -3 to +4 cycles of the update's first edge, and R4-2's from -1 to +1 of the chirp start. ``make eco1-bench-interval-case`` lets the monitor pop a queued request in every cycle, and the ``split`` run fails on the spacing assertion of the monitor's request FIFO:

::

   ERROR: .../lancelet_async_fifo.sv:135: [ProcAssertFail] concurrent assertion failed Time: 10142320
   Scope: lancelet_tb.dut.u_link_mon.u_req_fifo.gen_rd_spacing[1].rd_spacing

``make eco1-checks`` runs the project's checks on the ECO's layout. All pass: no router violation or unrouted net, clk_core insertion 312.8 ps and register spread 26.7 ps at SS, the SRAM schedule within 6.8 ps of its written offsets, SLVT 6.93% of 96,089 instances, hold buffers 3.18%, utilization 67.2%, the scan shift through all 16 chains (chain 13 with 772 flops), and the four-state reset check on the patched RTL and the routed netlist. The floorplan check stays with the release's placement, which the ECO keeps, and the global-route congestion report is the release's, since the ECO routes incrementally.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (trial-30)
     - Release 1.1 (eco1)
   * - Flow's extraction: setup SS, hold SS, hold FF (ps)
     - +9.3, +15.7, +3.2
     - +9.3, +15.7, +3.2
   * - Instances (fill and taps aside)
     - 96,062
     - 96,089
   * - Scan flops, chain 13
     - 15,864, 769
     - 15,867, 772
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0

Two earlier versions of the stage were rejected. The first clocked each new register from the leaf of its loop's bias word, so the scan path from the first new register to the second crossed two leaves 23 ps apart, and hold at FF fell from +3.2 ps to +1.1 ps by the flow's extraction. The second appended the registers to the end of chain 13, which moved ``scan_out[13]``'s clock-to-output by 118 ps at SS in the timing model. In the version signed off all three share one leaf inside the chain, the flow's figures are those of the release, and the models' arcs of the functional ports move by at most 0.14 ps (``rst_mon_n`` at SS). The largest changes in the models are the minimum periods of clk_ring (1,519.5 to 1,611.4 ps at SS, from the longer path into the reply register) and clk_mon (up to 9.8 ps), both internal and far inside their periods, and up to 9.7 ps on the check of ``scan_in[13]``.

Sign-off
--------

The sign-off configuration ``signoff/lancelet-eco1.toml`` includes the same locked limits, names the patched design and synthesis, adds the pointer bounds to the ``func`` mode, and freezes ports, pins, pin order, outline, clock tree and placement against the release's ``14_eco.def``. The clock tree's exception is the three new registers, which are new sinks of the clk_mon tree. Its goals bound the frozen figures: no cell moved, removed or resized, at most 27 cells added and 58 nets rerouted, the figures of this ECO. ``make signoff`` from a clean clone of commit ba6cdaf gave SIGNOFF PASS under that configuration, 30 checks (sign-off record of release 1.1). The frozen check and the goals said:

::

   frozen ports | 0 changes            goals cells_moved     | 0 (at most 0)
   frozen pins | 0 changes             goals cells_removed   | 0 (at most 0)
   frozen pin_order | 0 changes        goals cells_resized   | 0 (at most 0)
   frozen outline | 0 changes          goals cells_added     | 27 (at most 27)
   frozen clock_tree | 0 changes       goals nets_rerouted   | 58 (at most 58)
   frozen placement | 0 changes        note: clock_tree: frozen.except allows 3 changes
   frozen listed | 0 frozen.except names that match no change

.. list-table:: Sign-off slack before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.0 (trial-30)
     - Release 1.1 (eco1)
   * - setup/func/SS
     - +14.3 ps
     - +14.3 ps
   * - hold/func/SS
     - +15.1 ps
     - +15.1 ps
   * - hold/func/FF
     - +1.8 ps
     - +1.9 ps
   * - output_setup/shift/SS
     - +2,558 ps
     - +2,558 ps

The views rebuilt from the ECO's layout have the release's abstract LEF byte for byte; the Liberty models differ in their tables, so the ECO's are committed in ``views/`` and the release's kept in ``views/1.0``.

The bench strengthened
----------------------

A second reading of release 1.1 against the interface found bench cases that a plausible wrong implementation would pass (R5-1 to R5-3 in the design review). The design did not change: the RTL hunks of ``eco/eco1/design.patch`` are byte for byte those of commit ba6cdaf, and only its bench part grew. The new cases are:

* The BIAS1 and BIAS2 trials on an update's first edge also require every other enabled loop to take its ordinary word step in that window and in the next (R5-1).
* A capture that ends by itself sets done, and then a rearm write of 0x5 is swept across the chirp start: one cycle before and on the chirp-start edge give a capture, one cycle after gives none (R5-2).
* 0x5 written over a stored 0x1 on the chirp-start edge gives no capture, and 0x1 over a stored 0x5 gives one (R5-3).
* With the dither window at 8 cycles, loop buffers 1 to 3 end about 1,000 cycles after buffer 0, and stop and 0x5 writes land on their last write. The earlier R4-3 case had only buffer 0 ending last.
* After the first pass, the run moves clk_mon by 1.6 ns and clk_ring by 2.99 ns against clk_core while the design is idle, checks that both moved, and repeats every collision case at that second phase. clk_core is stopped during the bias trials, so there the second phase changes clk_ring against clk_mon only.
* The ``split`` run sends eight posted writes to each domain in frames one idle cycle apart and requires them to be acted on exactly 9 ring cycles apart, so both request FIFOs take pushes at their fewest spacing. The ``table`` run queues a register read behind a granted table write, a refused one and a read with clk_core stopped, and finds from the pins that the answers follow 3, 4 and 6 core cycles apart, the fewest spacings of the core's response pointer.
* The bench's model of the core set only the busy flag for a trigger that was both busy and for an invalid profile, where the interface sets both. The model now sets both, and the ``retrigger`` run checks that case (the RTL already set both, and the old model fails on it).

Each case is seen to fail on a planted fault. The faults are ``[[fault]]`` entries of ``signoff/lancelet-eco1.toml`` (patches in ``tests/faults/eco1``), so every sign-off run and CI's function check plant them. All seven passed the bench of commit ba6cdaf. The first line of each failure in the sign-off command's faults check:

::

   shared_cancel            bias:  BENCH FAIL bias: R5-1 BIAS1 write 0x4100 on the first edge 52904 of the update: loop 0,
                                   which is on, shows bias_word0 0xb5c8 in cycle 52906, expected its word step 8 from 0xb5c8 to 0xb5d0
   chirp_keeps_done         trace: BENCH FAIL trace: R5-2 TRACE_CONTROL 0x5 write over 0x5 with done set at clk_mon edge 27080,
                                   0 from the chirp start at edge 27080 (foreseen from the trigger's time): TRACE_STATUS 0x00000000,
                                   expected 0x1, a capture
   start_reads_written_bit  trace: BENCH FAIL trace: R5-3 TRACE_CONTROL 0x5 write over 0x1 at clk_mon edge 30066, 0 from the chirp
                                   start at edge 30066 (seen in the capture): TRACE_STATUS 0x00000001, expected 0x0, no capture
   end_on_buffer0           trace: BENCH FAIL trace: R4-3 TRACE_CONTROL 0x0 write 0 from (on the edge of) the last write of
                                   buffers 1 to 3, which end after buffer 0, left TRACE_STATUS 0x00000000, expected 0x2
   ring_push_interval       split: Assertion failed in lancelet_tb.dut.u_link_core.u_req_fifo.gen_wr_spacing[9].wr_spacing
   core_push_interval       table: Assertion failed in lancelet_tb.dut.u_link_core.u_rsp_fifo.gen_wr_spacing[3].wr_spacing
   busy_hides_invalid       table: BENCH FAIL bench: a read behind a refused table write missed a trigger at core edge 4 after
                                   the restart (retrigger: register 0x1105 reads 0x00000002, expected 0x00000006)

The two interval faults state one cycle more than the plan's fewest spacing, so they fire only when traffic reaches the limit. In the simulator the first four faults also fail at the second clock phase; the sign-off command's simulator stops at the first error, so there only the first pass shows. The whole bench passes in the simulator and in the sign-off command's bench and gate-level checks. The trace run's simulated time grew from 64.5 to 160.1 us and the table run's from 101.8 to 113.7 us; the command's bench check took 67 s and its gate-level check 26 minutes on both netlists.

What the new cases leave out:

* The R5-2 trial one cycle after the chirp start and the R5-3 trial of 0x5 over 0x1 expect no capture, so they place the chirp start from the trigger's delay, learned earlier in the run, and count a trial only when no clk_mon edge lies within 20 ps of that window. They cannot confirm their own edge from a capture.
* Loop buffers 1 to 3 end together, about 1,000 cycles after buffer 0, so a near tie between buffer 0 and the loop buffers is not tried. The interface's skipped first loop word, when a trace read takes a buffer's macro in a capture's first cycle, was not used to make one buffer end last, and was not tested to need a loop word in that cycle.
* The second pass reuses the spans from the last buffer write to the first sample that the first pass measured, rather than searching again. The stop writes one cycle before and on the edge would fail if either span had moved.
* The ring pushes are measured at the input pins, where the bench also drives them, and their ok status is what shows that each was queued. The core's answer spacings are found from the pins with a search of about 49 trials, which assumes that a lone read and a lone table write reach the ring by the same path. In a copy that read the FIFO's pointer inside the design the pushes were 3, 4 and 6 cycles apart, as the bench found.
* The spacing assertions exist only in RTL runs, not in the gate-level ones.

Surviving mutants
-----------------

The sign-off command's mutant check leaves three survivors on the patched RTL, the same three as in release 1.0, and its own proof of each was undecided within its minute. ``make mutant-proofs`` (``tools/mutants.mk``) now proves two of them equal to the design and shows that the third differs:

::

   FAIL  survivor 18 (lancelet_sync.sv:20): differs from the release, outputs part at step 59 of 74: ring_rsp_valid=0
         against 1, trace build/mutants/18/search/engine_0/trace.vcd, sby and simulator, 130 s
   PASS  survivor 24 (lancelet_phase_gen.sv:478): equal to the release from reset, eqcheck, 7 s
   PASS  survivor 102 (lancelet_core_regs.sv:496): equal to the release from reset, eqcheck, 52 s

Survivor 24 compares ``g_kind`` with STEP_NEXT where the design compares with STEP_NEXT_MIX. At four lanes no lane ever takes STEP_NEXT_MIX, and at STEP_NEXT the rows that read ``g_difference`` are zero. The proof takes ``lancelet_phase_gen`` alone at LANES = 4 and LANE = 3 with every input free. Survivor 102 loads the table write data in every cycle except the one where the design loads it. Its proof joins the core registers and the sequencer as the top does, with every other input free, and compares every output of both, since the sequencer alone reads that register and only under a grant. Both proofs run in eqcheck's reset mode with registers free, one reset cycle, in both directions (the design's reference against the mutant's synthesis, and the mutant's reference against the same netlist), and the Lean checker accepted every certificate. They leave out lane counts other than four. ``make mutant-proofs-case`` gives each job a mutant that does change the outputs (``tests/mutants/case_*.sed``), and both are refused (NOT-EQUIVALENT, exit 1).

Survivor 18 drops the reset of the first stage of the monitor response FIFO's write-pointer synchronizer. It spans the ring and monitor clocks, where eqcheck gave no answer (exit 2, no relation between the registers found) and a two-copy miter in sby did not finish in 20 minutes. The job therefore checks the design for the property that would make the mutant harmless: the first stage equals a copy of it without reset at every ring edge outside reset. The model is the monitor link with the monitor registers as its far end, both clocks free within a ratio of two with drift (at most three monitor edges in a ring period), both resets held at power-up and free afterwards, one-cycle pulses included, and a ring end that pushes only while the link is ready and takes every response at once. A bounded search to depth 100 found a trace in 130 s, and the simulator replayed it on both versions:

* After power-up, ``rst_mon`` is asserted for one monitor edge, twice, a few monitor cycles apart (trace steps 27 and 35).
* Each time the monitor half finishes its link reset on the acknowledge of the previous handshake, which is still in its synchronizer, so it is ready before the ring half has seen the new request.
* The ring pushes a trace read while its half is still ready. The ring half then sees the monitor's request, holds its FIFO ends and acknowledges, and the monitor answers the trace read before the hold ends.
* On the last ring edge of the hold the mutant's first stage takes the response's write pointer, which the design clears, so the mutant shows the response valid at the ring half one ring cycle before the design does (trace steps 59 and 61).

The same property holds when the monitor clock has at most two edges in each ring period (``make mutant-18-exact``, pdr, 13 minutes), so the trace needs clk_mon to gain an edge on twice clk_ring. Survivor 18 is therefore not equivalent at the monitor link's outputs. Three further runs followed it (``runs/link_reset.rst``):

* The trace is finding R5-6 of the design review: the monitor half finishes a link reset before the ring half has seen it, and the request FIFO's two ends part. The ring half does see the request before the answer arrives, so by reading the ring's RTL its link-reset flag aborts the outstanding access and the answer is dropped in both versions, one ring cycle apart.
* ``make mutant-18-in-step`` checks the release for the weaker property that the two first stages agree at every ring edge until the link's halves first part (one clears its FIFO ends while the other is ready). A search of 100 steps found no counterexample; the proof (pdr) ended undecided after its 90 minutes.
* ``make mutant-18-bounce`` runs the two drifting sweeps of the bounce bench, which pulse ``rst_mon_n`` while the ring writes in every frame, on the release and on the survivor, and the sums of what left the ring pins agree in all 9,460 trials.

Survivor 18 is neither proved equal to the release nor killed. Every difference found so far comes after the link's halves have parted, a state in which release 1.1 itself takes a word the ring never pushed (bounded: 100 steps, not proved), and no bench case was found that passes on release 1.1 and fails on the survivor. It stays open with R5-6, which a further ECO has to decide.
