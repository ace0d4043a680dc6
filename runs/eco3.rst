Third ECO, release 1.3
======================

Release 1.2 kept the interpolated quarter sine in 16 bits, so a legal table word whose interpolation passes 32767 wrapped before the scale stage's saturation (finding R8-1). With V = 30000 and S = 20000 at entry 100 and an I phase word at fraction 240, every I sample of every lane was code -84 where the plan's formulas give 273. The bench's own model wrapped in the same way, so no run could see it. Release 1.3 mends it as a third functional ECO on release 1.2's routed database before fill, and in the same change the hand-off SDC of the functional mode gains the link-pointer bounds that the mode is signed off with (R8-2), which needs only the views. The sources and flows of releases 1.0, 1.1 and 1.2 stay as they were, and ``make signoff`` rebuilds their layouts and holds them to their released DEFs before it signs off 1.3.

Cause and fix
-------------

The sum V 2^8 + S f took 24 bits and the ``interpolated`` register its bits 23 to 8, and the magnitude, the quadrant sign, the lane's sine wires and the scale stage's input were all 16 bits. m reaches about +-65400 for any table word, so y needs 17 bits. The patch ``eco/eco3/design.patch`` (after those of the first two ECOs) widens ``magnitude`` and ``sine`` to 17 bits and forms bit 16 in the magnitude stage from the signs of the two terms, which the interpolation stage now registers: both terms fit in 24 bits, so the 25-bit sum's sign is theirs where they agree and bit 23 of the 24-bit sum where they differ. The 24-bit adder stays, because its carry chain has 12 ps of slack at SS. In the scale stage y is the 16-bit value of its low bits plus c 2^16, with c = y[15] - y[16], so the products keep their 16-bit multiplicand and 2 c K is added after the shift, ahead of the saturation, with c registered at the products and at the sum. K changes only when a chirp is accepted, never while a sample of the previous chirp is in these stages (plan, Core pipeline), so the last stage reads K two cycles after the products; the bench's scale checkers assert it under every valid sample. The ID's version becomes 0x04.

The bench's model now keeps m and y at full width, and the ``table`` run ends with six chirps over the wide table word: the finding's input, Q folded onto the same entry by ``IQ_SKEW``, both negative quadrants, K = 65534 with both arms saturated, a sweep of every fraction of the entry with offsets, and the specified entry restored. The bench may hold at most 12 runs, so these chirps are part of ``table`` rather than a run of their own. On the release 1.2 sources they fail:

::

   BENCH FAIL wide_sine: reset gains, edge 19 after the trigger, lane 0 I is -84, expected 273
   BENCH FAIL wide_sine: skew 0x3647, edge 19 after the trigger, lane 0 Q is 94, expected -235
   BENCH FAIL wide_sine: quadrants 2 and 1, edge 19 after the trigger, lane 0 I is 84, expected -273
   BENCH FAIL wide_sine: full scale, edge 19 after the trigger, lane 0 Q is 480, expected -480

and they pass on the 1.3 sources (128 codes against the worked values, 336 samples per arm against the model). The lane bench gained the same word at 4, 8 and 10 lanes and now runs on the shipped sources; on release 1.2's lane it fails at every count (298, 309 and 313 errors), on 1.3's it passes. The release 1.2 sine is a planted fault of the 1.3 configuration (``tests/faults/eco3/release_1_2_sine.patch``), with release 1.2's eight faults adapted to the new copy.

The ECO stage
-------------

``make eco3-compare`` proves release 1.2's synthesis against the patched one: 64 registers are new (eight in each arm: the two interpolation signs, bit 16 of the magnitude and of the sine, and c at the products and at the sum), and reply bits 8 to 10 differ. The gates that one arm gains are written as a module of their own (``eco/eco3/arm_logic.sv``) between the release's register outputs and the D pins of the new registers and of the field register, and synthesized alone with the release's libraries (``tools/eco3_arm.tcl``, constraints ``eco/eco3/arm_logic.sdc``): 206 cells. Where c is 0 the field register keeps the release's saturation behind one gate, and the core reset, which reaches the lanes late through its tree, enters the last gate before each register.

``eco/eco3/eco.tcl`` runs on release 1.2's ``14_eco.odb`` with every release cell locked. It adds the 64 registers beside the release register of their stage, on its datapath clock leaf and scan enable, places a copy of the arm's netlist in each of the eight arms, gives each arm two reset cells on the nearest net of the core reset tree, and moves the ID version's gates. New cells start at the mean place of their drivers and are legalized with the release cells locked. A setup repair on placed wires then sizes and buffers the new cells and may buffer a release net that they load, with every release cell locked and untouchable: it added 652 buffers, most of them on the register outputs that feed both the products and the new gates. Each new register goes into a scan chain right after a release register on its own leaf whose scan output drives the next scan input directly. The wires of every net whose pins changed are routed again, and the release's fill and final steps follow.

``make eco3-goals`` derives the bounds before the run (``eco/eco3/goals.py``): 1,729 cells built (206 gates, 8 registers and 2 reset cells in each of 8 arms, and one version gate), and an allowance of one repair buffer for each of the 79 release nets that an arm reads and each new register, 2,425 cells in all; and 5,065 nets rerouted, the 2,640 nets that the built cells touch and one for each cell of the bound.

.. list-table:: Release 1.2 and release 1.3, by the flow's extraction and the sign-off command's frozen and slack checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - cells moved, removed, resized
     - 0 (against 1.1)
     - 0 (against 1.2)
   * - cells added, bound
     - 107, 107
     - 2,381, 2,425
   * - nets rerouted, bound
     - 182, 277
     - 3,624, 5,065
   * - setup slack, SS
     - +9.3 ps (flow), +14.3 ps (sign-off)
     - +11.3 ps (flow), +16.3 ps (sign-off)
   * - hold slack, SS and FF
     - +15.7 and +3.2 ps (flow), +15.1 and +1.3 ps (sign-off)
     - +15.7 and +3.1 ps (flow), +15.1 and +1.6 ps (sign-off)
   * - scan flops
     - 15,888
     - 15,952
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0

The sign-off figures of release 1.3 were first read from a run of the command's frozen and slack checks (``--only frozen,slack``) during the change, and the sign-off run recorded in ``runs/signoff.rst`` gave the same. Hold at FF stays thin, 1.6 ps beyond the 8 ps hold uncertainty.

Four runs led to this layout. The first took the reset with the wrong polarity (the synchronizer's stages hold the pin's level, so their inverted output is the reset itself), which ``make eco3-equiv`` refused on every field register; a simulation of the arm's nets on random register values found the cause. Without a repair the new paths missed setup by 31 ps, through the reset fanning out over an arm and the added loads on the register outputs of the products. A repair that could move cells moved one release cell by one site, which the frozen check refused, so the repair runs with every release cell locked.

Proofs and checks
-----------------

``make eco3-equiv`` proves the ECO's routed netlist equal to the patched synthesis register by register (mode strict, scan_en held at 0, scan outputs left out), and its renamed copy equal to the netlist itself:

::

   synth_final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register
   final_gates: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

``make link-order-bench`` runs every bench run with the checkers that read inside the design: the word order of both links, and the arm scale of each lane, held from a valid sample's products to its correction (58,519 samples of lane 0 in ``workload``). ``make scale-hold-case`` gives lane 0's I arm a K that steps when a valid sample reaches the products, and the checkers refuse it:

::

   PASS  the scale checkers refuse the bad lane: scale hold: lane 0 corrects a valid sample with K 0x0001/0x0000, its products took 0x0000/0x0000

Every lane is checked, though the summary line counts lane 0's samples only. The correction's reading of K two cycles late has no formal proof; the checkers and the plan's pipeline argument stand for it.

The hand-off SDC
----------------

The views flatten every SDC file of a mode in the order of the sign-off configuration (``VIEW_SDC_FILES_func``), and the views check, given the configuration, refuses a flattened SDC that lacks or adds a command of the mode's files. On release 1.2's views it fails:

::

   FAIL  sdc func: lacks constraints/eco1/link_pointers.sdc:8 set launch_period [dict create clk_core $core_period clk_mon $monitor_period]
   FAIL  sdc func: lacks constraints/eco1/link_pointers.sdc:9-17 foreach {pointer launch} { ... } { set_max_delay -ignore_clock_latency -from [get_cells $pointer*] -to [get_clocks clk_ring] [dict get $launch_period $launch] }

and on release 1.3's it passes with 66 commands of the two files in their order. The check's case (``tests/cases/bad_views``) gained a functional SDC without the bound of its configuration. Reading the new file in OpenSTA bounds the four pointers' cells as intended (required 650 and 655 ps on the core pointers, 2,482 and 2,483 ps on the monitor pointers, all met). The flattened SDCs of releases 1.1 and 1.2 are left as they were built.
