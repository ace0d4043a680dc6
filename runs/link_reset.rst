Monitor link resets that bounce (finding R5-6)
==============================================

The proof job of mutant survivor 18 found a trace in which the monitor half of the monitor link finishes a link reset before the ring half has seen it (R5-6 in the design review). This record follows that finding on the release 1.1 RTL (the patched sources in ``build/eco1/src``): first on the link alone by formal search, then at the block's pins in the simulator. The design is unchanged. Every figure below is from the runs of ``make link-order``, ``make link-bounce``, ``make link-bounce-case``, ``make mutant-18-bounce`` and ``make mutant-18-in-step`` named in the last section.

What goes wrong
---------------

The link's reset handshake is four-phase: a half whose domain is reset raises its request with restart (ARM), waits to read the other half's acknowledge low, drops restart and waits for the acknowledge high (REQUEST), clears its FIFO ends, drops its request (RELEASE) and waits for the acknowledge low again before it runs (READY). The other half clears its ends while it sees the request and acknowledges a request that it sees without restart (``lancelet_link.sv``).

The low that ARM waits for can come before a high acknowledge that the ring half raised for an earlier request and that is still in the monitor half's synchronizer. With two short monitor resets close together, the monitor half takes that acknowledge as the answer to its new request and finishes its link reset before the ring half has seen the request at all. The ring half sees it later, clears its FIFO ends while the monitor half runs, and the two ends of the request FIFO no longer agree: the monitor end's read pointer is ahead of the ring end's write pointer. The monitor end then takes the word that the ring's clear left at its read pointer, a word the ring never pushed (all zero: a write to address 0x0000, which the monitor registers ignore), and keeps taking words until its pointer wraps round to the ring's, up to 15 of them. A request that the ring pushes meanwhile lands in a slot that the monitor end may already have passed; by reading the FIFO, such a request is taken late, or twice if the monitor end passes its slot once more before the pointers meet. In the traces found the ring half does see the monitor's request in the end, and then its link-reset flag aborts an outstanding split access and drops the answer to a request pushed before the reset (``lancelet_ring.sv``, ``link_was_reset`` and ``result_take``); that was read from the RTL, not traced. Whether a request held for only two monitor cycles can pass between two ring edges unseen, with clk_mon faster than twice clk_ring, was not checked.

The link alone
--------------

``make link-order`` checks the monitor link with the monitor registers as its far end (``tests/link_reset``). The ring end pushes only while the link is ready and not full, at most once in nine ring cycles and not in the first nine after its own reset (the ring's frame rules), and every push carries its own number as data. The assertion is that the monitor end takes only pushed numbers, each once and in order. Clocks and resets are those of the survivor 18 model: both domains held in reset at power-up, and monitor resets after it as the task says. "2:1" is clk_mon at exactly twice clk_ring, at one fixed phase that the search chooses (edges may coincide), and "drifting" lets clk_mon gain or lose an edge within two of twice clk_ring. Each search runs 80 steps.

::

   FAIL  strict_two (2:1 clocks at a fixed phase, two monitor resets of one edge or more): a word taken out of order at step 59, trace build/link_reset/strict_two/engine_0/trace.vcd, 188 s
   NONE  strict_one (2:1 clocks at a fixed phase, one monitor reset of one edge or more): no counterexample within 80 steps, a bounded search and not a proof, 427 s
   NONE  strict_wide (2:1 clocks at a fixed phase, two monitor resets of four edges or more): no counterexample within 80 steps, a bounded search and not a proof, 167 s
   FAIL  drift_two (monitor clock drifting about twice the ring clock, two monitor resets of one edge or more): a word taken out of order at step 59, trace build/link_reset/drift_two/engine_0/trace.vcd, 376 s
   NONE  drift_wide (monitor clock drifting about twice the ring clock, two monitor resets of four edges or more): no counterexample within 80 steps, a bounded search and not a proof, 595 s
   NONE  ring_only (monitor clock drifting about twice the ring clock, ring resets only): no counterexample within 80 steps, a bounded search and not a proof, 306 s
   NONE  none (2:1 clocks at a fixed phase, no reset after power-up): no counterexample within 80 steps, a bounded search and not a proof, 101 s

In the strict_two trace the two domains leave their power-up reset together, and clk_mon's edges fall between clk_ring's. ``rst_mon`` is asserted again for three monitor edges two monitor cycles after the monitor half left its power-up reset, while that handshake is still running, and for one edge seven monitor cycles after the first pulse ends. The monitor half finishes its second link reset on the acknowledge that the ring half raised for the first; the ring, ready since its own handshake ended and nine ring cycles after its reset, pushes a word at the edge before it sees the second request, clears its ends at that edge while the monitor half is ready, and the monitor end takes a zero word three monitor cycles later (step 59). The NONE lines are bounded searches, not proofs: no run of up to 80 steps breaks the order with monitor resets of four edges or more, with one monitor reset alone, with ring resets alone, or with no reset after power-up; the last is the run that a sound link must pass, and shows that the check does not fail on every input.

At the pins
-----------

``make link-bounce`` runs ``tests/link_reset/lancelet_bounce_tb.sv`` on the whole block's RTL. The ring host writes ``DITHER_AMPLITUDE0`` with a new value in every frame while ``rst_mon_n`` bounces, and checks every frame whose byte 0 is captured 16 ring cycles or more after the last rise (Lancelet-DDS interface, Resets): the writes answer ok, ``DITHER_AMPLITUDE0`` then reads the last of them, ``REFERENCE_DELAY`` and ``DITHER_AMPLITUDE1``, written before the resets, read zero, and three more writes of ``REFERENCE_DELAY`` read back as the last. The quiet sweeps pulse ``rst_mon_n`` three times on a quiet link (first and second pulse one or two monitor edges, the third one edge, 2 to 12 monitor cycles between them, 20 starting points); the power-up sweeps release ``rst_ring_n`` and ``rst_mon_n`` 0, 2 or 4 monitor cycles apart and then pulse ``rst_mon_n`` twice more (2 to 8 and 2 to 12 monitor cycles, ten starting points for the writes). Each runs with clk_mon's edges between clk_ring's, with every other one on a clk_ring edge, and 0.4% fast. A diagnosis, which is not a check, counts the trials in which the ring half cleared its ends while the monitor half was ready, in which the monitor end took an all-zero word, and in which it took a write twice.

::

   PASS  quiet: offset 0.31 ns, clk_mon half period 1.2500 ns, 4840 trials, 14520 writes 16 ring cycles or more after the last rise, 0 misses
         diagnosis, the link's halves out of step in 860 trials, a word never sent taken in 0, a word taken twice in 0
   PASS  quiet_coincident: offset 2.32 ns, clk_mon half period 1.2500 ns, 4840 trials, 14520 writes 16 ring cycles or more after the last rise, 0 misses
         diagnosis, the link's halves out of step in 880 trials, a word never sent taken in 6, a word taken twice in 0
   PASS  quiet_drift: offset 0.31 ns, clk_mon half period 1.2450 ns, 4840 trials, 14520 writes 16 ring cycles or more after the last rise, 0 misses
         diagnosis, the link's halves out of step in 861 trials, a word never sent taken in 0, a word taken twice in 0
   PASS  power_up: offset 0.31 ns, clk_mon half period 1.2500 ns, 4620 trials, 13860 writes 16 ring cycles or more after the last rise, 0 misses
         diagnosis, the link's halves out of step in 810 trials, a word never sent taken in 0, a word taken twice in 0
   PASS  power_up_coincident: offset 2.32 ns, clk_mon half period 1.2500 ns, 4620 trials, 13860 writes 16 ring cycles or more after the last rise, 0 misses
         diagnosis, the link's halves out of step in 780 trials, a word never sent taken in 3, a word taken twice in 0
   PASS  power_up_drift: offset 0.31 ns, clk_mon half period 1.2450 ns, 4620 trials, 13860 writes 16 ring cycles or more after the last rise, 0 misses
         diagnosis, the link's halves out of step in 741 trials, a word never sent taken in 0, a word taken twice in 0

Every check at the pins passes, in 28,380 trials. In these sweeps the link reaches the state of the formal trace only when clk_mon's edges fall on clk_ring's: in 3 of 4,620 power-up trials and 6 of 4,840 quiet trials the monitor registers took a word that the ring never sent, and nothing at the pins showed it. The halves were out of step (one cleared while the other ran) in 16 to 18% of the trials of every sweep, harmless there because no word was in flight. No trial took a write twice.

The pin checks are not a proof that the finding is harmless. ``make link-bounce-case`` runs the quiet sweep (first 360 trials) on a link whose ring half keeps its FIFO ends through a monitor reset (``tests/cases/link_reset/ring_keeps_pointers.sed``), so that the monitor end takes the writes from before the reset again; the bench refuses it:

::

   PASS  the bounce bench refuses the bad link: bounce w1 g2 w1 g2 w1 lead 0 offset 0.31: REFERENCE_DELAY reads done 0x00000081 after the resets, expected done 0x00000000 (at 1451.070 ns)

A link that leaves ARM without waiting for the acknowledge to read low passed the quiet sweep's pin checks in a run by hand (not a make target), though the monitor end took a word never sent in 43 of its 4,840 trials, since those words are writes to an unused address.

Survivor 18
-----------

The survivor differs from the release only when the monitor clock gains an edge on twice the ring clock (``runs/eco1.rst``, Surviving mutants). ``make mutant-18-bounce`` runs both drifting sweeps on the release and on the survivor and compares the sum of what left the ring pins after every trial:

::

   FAIL  survivor 18 (lancelet_sync.sv:20): not killed, the ring pins agree in all 9460 trials of the two drifting bounce sweeps

The survivor is therefore not killed. ``make mutant-18-in-step`` checks the release for the weaker property that the survivor's first stage agrees with the release's at every ring edge until the link's halves first part (one clears its FIFO ends while the other is ready), which would confine the survivor's difference to runs in which the release already takes a word never pushed:

::

   FAIL  survivor 18 (lancelet_sync.sv:20) while the link keeps in step: undecided, no counterexample within 100 steps (bounded), proof DONE (TIMEOUT, rc=8), 5401 s

Neither search nor proof found a difference before the halves part, but the proof ran out of its 90 minutes, so that is not shown. The survivor is neither proved equal to the release nor killed.

Runs
----

All runs are of the release 1.1 sources patched from commit 89438b9 (the same RTL as commit ba6cdaf) on this machine, one process each, started in the main checkout on 2026-12-23 while a sign-off run shared the cores. ``make link-order`` ran again after its labels were corrected (one monitor reset "of one edge or more"), with the same verdicts and steps; its make file is that of commit 32ee4dc. ``make link-bounce`` took about 6 minutes for its six sweeps side by side, ``make link-bounce-case`` 30 seconds, ``make link-order`` 10 minutes, ``make mutant-18-bounce`` 6 minutes and ``make mutant-18-in-step`` 90 minutes, its time-out. The runs by hand named above (the link that leaves ARM early) used the same bench with one line of ``lancelet_link.sv`` changed in a copy, and are not make targets.
