Second ECO, release 1.2
=======================

Release 1.1 shipped with finding R5-6 open: two short monitor resets could let the monitor link's two halves part, so that the monitor registers took a word the ring never pushed and could take a write late or twice (``runs/link_reset.rst``). The shared review rated it serious (R6-1), and the same link serves the core. Release 1.2 fixes it as a second functional ECO on the routed database of release 1.1 before fill. The sources and flows of releases 1.0 and 1.1 stay as they were, and ``make signoff`` rebuilds both layouts and holds them to their released DEFs (``signoff/releases.sha256``) before it signs off 1.2.

Cause and fix
-------------

In releases 1.0 and 1.1 a reset raised a half's restart level and reset its acknowledge at once, before the other half had seen their last change, and the half then took the first acknowledge low that it read as the sign that the other half had seen the restart. That low could be older than a high acknowledge still in its synchronizer, which answered an earlier request. Release 1.2 keeps one rule: a half changes its request only after it has read the echo of its last change. The acknowledge is the other half's request, synchronized and registered with no reset; a reset changes no level and only makes the half owe a request (``OWED``), which it raises once the acknowledge of its last one has fallen. Only a reset of both domains held together for the joint window (five edges of the half's own clock with both resets in view) sets the request outright, which gives every level a value at power-up; such joint resets must last 24 ring cycles (plan, Crossings; interface, Resets). The review of the change found one serious misreading of the joint rule in the plan's text, which the RTL already avoided, and four minor gaps in the timing table and the wording (R7-1 to R7-6 in the design review).

The patch ``eco/eco2/design.patch`` applies after eco1's. It rewrites the handshake of ``rtl/lancelet_link.sv`` and sets the ID's version to 0x03 (``rtl/lancelet_ring.sv``), and it carries the bench's changes (``tb/``): the R5-6 replays at the pins in ``reset_mon`` and ``reset_core``, two ring resets in ``reset_ring``, 24-cycle power-up and joint resets, accesses at 16 ring cycles, and the new version. The link keeps every register of release 1.1: both halves' ``state_q``, ``request_q``, ``restart_q`` and ``ack_q`` (which loses its reset) and the synchronizer stages take new next-state logic, and 21 registers are new, the four joint-window flops of each half of each link and one more bit in each far side's synchronizer, which carries the ring's reset.

The ECO stage
-------------

``make eco2-compare`` proves release 1.1's synthesis against the patched one and lists the registers only the patch has, which are the 21 above. ``make eco2-goals`` derives the ECO's bounds from that list and from the gates that ``eco/eco2/eco.tcl`` builds for each half (``eco/eco2/goals.py``): 107 cells added, and 277 nets rerouted, the 170 nets touched (107 new outputs and 63 release nets) and one net that the router may move beside each new cell. ``eco/find_nets.py`` finds the release nets that the change reads or rewires, with ``eco/eco2/targets.py``.

``eco/eco2/eco.tcl`` runs on release 1.1's ``14_eco.odb``, the routed database before fill, with every release cell locked. It builds each half's new next-state logic, moves the D pins of the kept registers onto it, places each new register at the mean place of its fan-in on the leaf of its own domain's clock tree, and puts each half's new registers into a scan chain of their own clock between the two nearest neighbours with a direct scan net and an ungated clock; a new synchronizer's stages follow one another, as the release's scan rule asks. Chain 6 (clk_core) grows to 1,104 flops, chain 12 (clk_mon) to 774 and chain 14 (clk_ring) to 591, and both ends of every chain are as in 1.1. The wires of every net whose pins changed are taken up and routed again incrementally, and the release's fill and final steps follow.

.. list-table:: Release 1.1 and release 1.2, by the flow's extraction and the sign-off command's frozen check
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells moved, removed, resized
     - 0 (against 1.0)
     - 0 (against 1.1)
   * - cells added, bound
     - 27, 27
     - 107, 107
   * - nets rerouted, bound
     - 58, 58
     - 182, 277
   * - setup slack, SS
     - +14.3 ps
     - +9.3 ps (flow), +14.3 ps (sign-off timing run)
   * - hold slack, SS and FF
     - +15.1 ps, +1.9 ps
     - +15.7 ps and +3.2 ps (flow), +15.1 ps and +1.3 ps (sign-off timing run)
   * - scan flops
     - 15,867
     - 15,888
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0

The sign-off figures in the last rows are from a run of the command's timing, layout and logic groups during the ECO's development (``--only``), not from the sign-off run recorded in ``runs/signoff.rst``. Hold at FF stays thin, now 1.3 ps beyond the 8 ps hold uncertainty.

Proofs and checks
-----------------

``make eco2-equiv`` proves the ECO's routed netlist equal to the patched synthesis register by register (mode strict, scan_en held at 0, scan outputs left out), and its folded copy equal to the netlist itself; ``make eco2-equiv-case`` inverts the D of a new register in a copy and the proof refuses it:

::

   synth_final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register
   final_gates: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   synth_case:  Verdict: NOT-EQUIVALENT (exit 1)

The link's own proofs, the replays at the pins, the order checks in every bench run and the bounce sweeps are in ``runs/link_reset.rst``. In short: neither half of either link clears its FIFO ends while the other runs, proved by PDR for the monitor link's and the core link's synchronizer depths with both clocks and both resets free; the release 1.1 link is refused under the same rules; the proof that the ends take only pushed words, once and in order, stayed undecided after three attempts and is listed in ``signoff/pending``; and the bench checks that order in every run and refuses the release 1.1 handshake, planted as a fault.

Surviving mutants
-----------------

The sign-off command's mutant check on the 1.2 sources catches 28 of 30 and 18 of 20 mutants, above its bars, with four survivors:

* 102 (``lancelet_core_regs.sv:496``), as in 1.1: proved equal to the design from reset by ``make mutant-102`` on the 1.2 sources (eqcheck, 97 s); its bad case is refused.
* 21 (``lancelet_lane.sv:105``, bit 13 of the reset value of ``arm_offset_i`` in lane 3): eqcheck refuses it at a table macro's address pins, since the datapath clock first runs at a chirp start and the first arcsine read takes address 64 for one edge; that read is gone from the pipeline before any sample is valid, so the lane's outputs are the design's, by reading the RTL. A pair check of both lanes by sby timed out at 900 s, and its own bad case did not run to a verdict. Not proved, and no test of a stated outcome can see it.
* 97 (``lancelet_link.sv:154``, the core far half's joint rule fires on four edges of overlap in view instead of five): a real fault that the sign-off bench misses. On the mutant, ``core_halves`` of the link proof fails (a counterexample at step 74 by bmc and at frame 103 by PDR: a core reset of four core edges starting as the ring reset is released, then a one-edge core reset, and the core half clears while the ring half runs), where the design is proved. A pin-level sweep of ``rst_core_n`` around the release of ``rst_ring_n``, which could kill it in the bench, was not written.
* 18 (``lancelet_sync.sv:20``, the first stage of the monitor link's response write-pointer synchronizer keeps sampling in reset), as in 1.1: the property that made it harmless in the 1.1 analysis, that the link's halves never part, is now proved on the link alone; the check that its first stage agrees with the design's at every ring edge found no difference within 56 steps and its proof timed out at 30 minutes, so it stays undecided.

``make mutant-proofs-eco2`` runs these jobs and their bad cases.
