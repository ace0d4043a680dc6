Link resets
===========

Release 1.2
-----------

Release 1.2 replaces the link-reset handshake that finding R5-6 broke (plan, Crossings). A half now changes its request only after it has read the echo of its last change, the acknowledge is the other half's request synchronized and registered with no reset, and a domain reset changes no level. Only a reset of both domains held together sets a request outright (the joint rule), which gives every level a value at power-up. This record gives the proofs of the new link, the replays and sweeps at the block's pins, and the release 1.1 link refused by each. The earlier record of the finding on release 1.1 follows it.

The link alone
~~~~~~~~~~~~~~

``make link-order`` runs sby on ``lancelet_link`` of the patched sources in ``build/eco2/src`` under ``tests/link_reset/lancelet_link_proof.sv``. Each clock is a free input, so in any step either clock may rise alone or both together, and every ratio and phase is covered. Each synchronizer is replaced by a model in which every bit of the first stage may take the old value on the first edge after its input changed (``lancelet_sync_free.sv``); for a Gray pointer, whose path is bounded by the launching period, that choice lasts until the launching clock's next edge (``lancelet_pointer_sync_free.sv``, put into a copy of the FIFO by ``pointer_sync.sed``). Resets are free: either domain's synchronized reset may rise and fall on any edge of its clock, except that resets of both domains held at the same time stay held for three rounds in each of which both clocks tick eight times, as the interface's 24 ring cycles give (power-up is such a joint reset). The ring pushes as its frame rules allow, at most once in nine ring cycles and not in the first nine after its reset, and the far end pops and answers whenever its half runs. Each FIFO's words carry a pushed mark and two tags that the search puts on any two words, the first on the earlier one.

::

   PASS  monitor_halves (monitor link, neither half clears while the other runs): proved, 185 s
   PASS  core_halves (core link, neither half clears while the other runs): proved, 771 s
   PASS  release_1_1 (release 1.1 link, which must be refused): counterexample at step 66, 226 s

The order proofs (``monitor_order``, ``core_order``) gave no verdict. They are the third attempt: PDR on numbered words in both FIFOs ran about 25 minutes on each link, PDR on two tagged words about 20 minutes, and PDR on two tagged words with the halves property assumed, after it was proved, two hours (its time-out), all without a verdict. A bounded search (bmc) of the numbered form found no counterexample within 87 steps on the monitor link and 92 on the core link, which reaches a few dozen clock edges beyond the joint power-up reset. Both proofs are listed in ``signoff/pending`` as undecided, and ``make link-order`` reports them as open. The halves property was also proved with numbered words (325 s and 374 s).

The halves proofs show that neither half clears its FIFO ends while the other runs. The order proofs take that as a proved fact and show that each end takes only words that were pushed, each once, and the tagged pair in order. Three searches must fail, and do: the release 1.1 link under the same rules (step 66), the 1.2 link when joint resets may end on any edge (step 69: a joint rule taken on a short overlap raises a request before its echo, and a half clears while the other runs), and a search for traffic on both links after resets of both domains (step 78), which shows that the proofs' runs reach traffic. ``make signoff`` ran the same tasks from a clean clone with the same verdicts (``runs/signoff.rst``).

At the pins
~~~~~~~~~~~

The sign-off bench replays the trace of R5-6 at the pins in ``reset_mon`` and ``reset_core``: a joint reset of 24 ring cycles, the far pin released 0 to 6 monitor cycles (0 to 24 core cycles) after the ring pin, then a far pulse of three edges two cycles later and one of one edge seven cycles after it, with a write in flight, one frame swept from R + 3 to the first ring edge after the last rise, and an access 16 ring cycles after the last rise that must be accepted. It runs at the bench's default phase, its second phase, and with clk_mon edges on clk_ring edges. ``reset_ring`` adds two ring resets of three and one edges, 1 to 12 ring cycles apart, with accesses to both links at R + 16. The bench refuses the release 1.1 link, planted as the fault ``release_1_1_link``: in ``reset_mon`` a write answered ok is lost, at all three phases.

The sign-off command's bench keeps to the pins (its design check refuses a bench that reads inside the design, and its mutant and netlist runs build the bench against flattened designs), so the word order inside the links is checked by ``make link-order-bench``. It runs every run of the same bench under ``tests/link_reset/lancelet_tb_order.sv``, which adds four checkers at the ends of the link FIFOs: every word taken must be the oldest word pushed since the latest link reset, and a word never pushed, taken twice, out of order or pushed before the latest link reset fails the run.

::

   PASS  workload: core requests 839 pushed, 839 taken, link resets 2; core responses 771 pushed, 771 taken, link resets 3; ...
   PASS  reset_core: core requests 627 pushed, 624 taken, link resets 269; core responses 476 pushed, 476 taken, link resets 322; ...
   PASS  reset_mon: ...; monitor requests 640 pushed, 635 taken, link resets 320; monitor responses 507 pushed, 507 taken, link resets 352
   PASS  reset_ring: core requests 406 pushed, 406 taken, link resets 145; ...; monitor requests 301 pushed, 301 taken, link resets 140; ...

All twelve runs pass, and the words pushed but not taken are those dropped by a link reset.

``make link-order-bench-case`` runs ``reset_ring`` on a link whose FIFO read ends keep their pointers through a clear (``tests/cases/link_reset/read_keeps_pointers.sed``), and the checkers refuse it:

::

   PASS  the order checkers refuse the bad link: link order: core requests: read end took command 0 address 0x0000 data 0x00000000 tag 0, which was never pushed (nothing pushed since the latest link reset)

``make link-bounce`` bounces the far reset pins on the whole block in ten sweeps. The counts that were a diagnosis on release 1.1 are now checks that must be zero: either half of either link clearing while the other runs, a word never pushed, a word taken twice, and any order error of the four FIFO checkers. Six sweeps pulse ``rst_mon_n`` as before, and four pulse ``rst_core_n`` (gaps of 2 to 52 core cycles) with clk_core at its own rate and locked at seven cycles to a ring cycle. Every write whose byte 0 is captured 16 ring cycles or more after the last rise must take effect.

::

   PASS  quiet: offset 0.31 ns, clk_mon half period 1.2500 ns, clk_core 1.475 GHz, rst_mon_n, 4840 trials, 14520 writes 16 ring cycles or more after the last rise, 0 misses, 624 s
   PASS  quiet_coincident: offset 2.32 ns, clk_mon half period 1.2500 ns, clk_core 1.475 GHz, rst_mon_n, 4840 trials, 14520 writes 16 ring cycles or more after the last rise, 0 misses, 632 s
   PASS  quiet_drift: offset 0.31 ns, clk_mon half period 1.2450 ns, clk_core 1.475 GHz, rst_mon_n, 4840 trials, 14520 writes 16 ring cycles or more after the last rise, 0 misses, 632 s
   PASS  power_up: offset 0.31 ns, clk_mon half period 1.2500 ns, clk_core 1.475 GHz, rst_mon_n, 4620 trials, 13860 writes 16 ring cycles or more after the last rise, 0 misses, 618 s
   PASS  power_up_coincident: offset 2.32 ns, clk_mon half period 1.2500 ns, clk_core 1.475 GHz, rst_mon_n, 4620 trials, 13860 writes 16 ring cycles or more after the last rise, 0 misses, 629 s
   PASS  power_up_drift: offset 0.31 ns, clk_mon half period 1.2450 ns, clk_core 1.475 GHz, rst_mon_n, 4620 trials, 13860 writes 16 ring cycles or more after the last rise, 0 misses, 643 s
   PASS  core_quiet: offset 0.31 ns, clk_mon half period 1.2500 ns, clk_core 1.475 GHz, rst_core_n, 4840 trials, 14520 writes 16 ring cycles or more after the last rise, 0 misses, 595 s
   PASS  core_quiet_locked: offset 0.31 ns, clk_mon half period 1.2500 ns, clk_core seven to a ring cycle, rst_core_n, 4840 trials, 14520 writes 16 ring cycles or more after the last rise, 0 misses, 561 s
   PASS  core_power_up: offset 0.31 ns, clk_mon half period 1.2500 ns, clk_core 1.475 GHz, rst_core_n, 4620 trials, 13860 writes 16 ring cycles or more after the last rise, 0 misses, 621 s
   PASS  core_power_up_locked: offset 0.31 ns, clk_mon half period 1.2500 ns, clk_core seven to a ring cycle, rst_core_n, 4620 trials, 13860 writes 16 ring cycles or more after the last rise, 0 misses, 611 s

Each sweep's log also gives its checks inside the links, which are zero in every sweep, for example:

::

   bounce: links, halves out of step in 0 trials, a word never pushed taken in 0, a word taken twice in 0, any word out of order in 0

That is 47,300 trials, 28,380 with ``rst_mon_n`` and 18,920 with ``rst_core_n``, each with every write from 16 ring cycles after the last rise taking effect. On release 1.1 the same monitor sweeps found the halves out of step in 16 to 18% of the trials.

``make link-bounce-case`` runs the quiet coincident sweep's first trials on the release 1.1 link:

::

   PASS  the bounce bench refuses the release 1.1 link: bounce w1 g4 w1 g7 w1 lead 0: one half of a link cleared its FIFO ends while the other half was ready (at 1971.070 ns)

Runs
~~~~

The proofs and searches ran on the patched sources of this change in the main checkout, from files equal to the committed ones, while other runs shared the machine; their times depend on that load. The search for the release 1.1 link is ``make link-order-case``; the proofs' times are from sby runs of the same tasks. ``make link-bounce`` took about 11 minutes for its ten sweeps side by side, ``make link-order-bench`` about 2 minutes. ``make signoff`` runs ``make link-order`` and ``make link-order-bench`` again among the project's checks (``runs/signoff.rst``).

Release 1.1: monitor link resets that bounce (finding R5-6)
-----------------------------------------------------------

The proof job of mutant survivor 18 found a trace in which the monitor half of the monitor link finishes a link reset before the ring half has seen it (R5-6 in the design review). This record follows that finding on the release 1.1 RTL (the patched sources in ``build/eco1/src``): first on the link alone by formal search, then at the block's pins in the simulator. The design is unchanged. Every figure below is from the runs of ``make link-order``, ``make link-bounce``, ``make link-bounce-case``, ``make mutant-18-bounce`` and ``make mutant-18-in-step`` named in the last section.

What goes wrong
~~~~~~~~~~~~~~~

The link's reset handshake is four-phase: a half whose domain is reset raises its request with restart (ARM), waits to read the other half's acknowledge low, drops restart and waits for the acknowledge high (REQUEST), clears its FIFO ends, drops its request (RELEASE) and waits for the acknowledge low again before it runs (READY). The other half clears its ends while it sees the request and acknowledges a request that it sees without restart (``lancelet_link.sv``).

The low that ARM waits for can come before a high acknowledge that the ring half raised for an earlier request and that is still in the monitor half's synchronizer. With two short monitor resets close together, the monitor half takes that acknowledge as the answer to its new request and finishes its link reset before the ring half has seen the request at all. The ring half sees it later, clears its FIFO ends while the monitor half runs, and the two ends of the request FIFO no longer agree: the monitor end's read pointer is ahead of the ring end's write pointer. The monitor end then takes the word that the ring's clear left at its read pointer, a word the ring never pushed (all zero: a write to address 0x0000, which the monitor registers ignore), and keeps taking words until its pointer wraps round to the ring's, up to 15 of them. A request that the ring pushes meanwhile lands in a slot that the monitor end may already have passed; by reading the FIFO, such a request is taken late, or twice if the monitor end passes its slot once more before the pointers meet. In the traces found the ring half does see the monitor's request in the end, and then its link-reset flag aborts an outstanding split access and drops the answer to a request pushed before the reset (``lancelet_ring.sv``, ``link_was_reset`` and ``result_take``); that was read from the RTL, not traced. Whether a request held for only two monitor cycles can pass between two ring edges unseen, with clk_mon faster than twice clk_ring, was not checked.

The link alone
~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~~~~~

The survivor differs from the release only when the monitor clock gains an edge on twice the ring clock (``runs/eco1.rst``, Surviving mutants). ``make mutant-18-bounce`` runs both drifting sweeps on the release and on the survivor and compares the sum of what left the ring pins after every trial:

::

   FAIL  survivor 18 (lancelet_sync.sv:20): not killed, the ring pins agree in all 9460 trials of the two drifting bounce sweeps

The survivor is therefore not killed. ``make mutant-18-in-step`` checks the release for the weaker property that the survivor's first stage agrees with the release's at every ring edge until the link's halves first part (one clears its FIFO ends while the other is ready), which would confine the survivor's difference to runs in which the release already takes a word never pushed:

::

   FAIL  survivor 18 (lancelet_sync.sv:20) while the link keeps in step: undecided, no counterexample within 100 steps (bounded), proof DONE (TIMEOUT, rc=8), 5401 s

Neither search nor proof found a difference before the halves part, but the proof ran out of its 90 minutes, so that is not shown. The survivor is neither proved equal to the release nor killed.

Runs
~~~~

All runs are of the release 1.1 sources patched from commit 89438b9 (the same RTL as commit ba6cdaf) on this machine, one process each, started in the main checkout on 2026-12-23 while a sign-off run shared the cores. ``make link-order`` ran again after its labels were corrected (one monitor reset "of one edge or more"), with the same verdicts and steps; its make file is that of commit 32ee4dc. ``make link-bounce`` took about 6 minutes for its six sweeps side by side, ``make link-bounce-case`` 30 seconds, ``make link-order`` 10 minutes, ``make mutant-18-bounce`` 6 minutes and ``make mutant-18-in-step`` 90 minutes, its time-out. The runs by hand named above (the link that leaves ARM early) used the same bench with one line of ``lancelet_link.sv`` changed in a copy, and are not make targets.
