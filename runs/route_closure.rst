Routed timing closure, runs trial-6 to trial-11
===============================================

These runs took the RTL of commit 23f9dd2 from synthesis to a routed, filled and merged GDS at full size, on eight threads. Each was timed by the flow after routing with extracted parasitics at SS (setup and hold) and FF (hold), 5% OCV and the sign-off uncertainties. They follow trial-5, whose routed setup missed by 96.7 ps, mostly on ``scan_en`` (see ``trial_route.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Router violations
   * - trial-5
     - first route
     - -96.7 (1,906 endpoints)
     - +14.5 / +1.5
     - 32
   * - trial-6
     - ``scan_en`` held low in ``func``, bounded by the shift period in the flow; macro rows set back
     - +2.6
     - +12.9 / +3.3
     - 0
   * - trial-7
     - SLVT allowed in layout repair
     - +13.8
     - +12.3 / -0.9
     - 0
   * - trial-8
     - routed ECO stage
     - +13.8
     - +12.3 / +4.6
     - 0
   * - trial-9
     - distinct names for added cells and their nets
     - +13.8
     - +12.3 / +4.6
     - 0

Scan enable
-----------

The functional mode used to time ``scan_en`` with its 40% port budget against the 678 ps core clock, so the enable had about 400 ps to reach 23,000 scan enables, 630 clock gate copies and 36 SRAM enables. In functional use the tester holds it low, so ``constraints/func.sdc`` now sets it to 0 by case analysis. The flow's SDC still leaves it free, because hold must be repaired on the shift paths behind the clock gates (DR-12), and bounds its fan-out by the shift period less the port budget and the shift margin (``set_max_delay 2850`` from the port). With the same flow otherwise, setup repair after the tree went from -90.6 ps to -31.5 ps, and the routed layout met setup by 2.6 ps (trial-6).

Functional paths
----------------

The 333 endpoints that still missed after setup repair in trial-6 were all lane datapath stages of clk_core, within 32 ps of each other: the boundary operands of the phase generator behind ``begin_chirp`` (``operand_b``, ``operand_e``), the sine interpolation, the scale products and the arcsine rounding. The worst, ``begin_chirp`` to ``operand_e[19]`` of lane 6, spent 635 ps in the slope multiplexer and a 40-bit subtraction, and lost 53 ps to the clock: the ungated launching register sat at 327 ps in the tree and the capturing register, behind a clock gate copy, at 274 ps. No single RTL change covers stages this broad, so layout repair may now use SLVT cells, up to the specification's 25% of instances. Setup repair after the tree then ended at +12.2 ps instead of -31.5 ps, and the routed layout at +13.8 ps (trial-7). SLVT cells are 11.7% of the instances.

Hold at FF
----------

Trial-7 left one hold miss at FF after routing, -0.9 ps into ``wd_in`` of a quarter-sine macro of lane 4, whose clock pin is 26 ps later than the launching register's and which needs 50 ps of hold. A new stage after detailed routing (``flow/eco.tcl``) extracts the routed wires, repairs the ends that miss hold to a 3 ps margin and setup on failing paths alone, and routes the touched nets again. In trial-8 it ended at +4.6 ps with no router violation, 50 s for the stage.

Routing
-------

The lane macro rows of bands A and B, and of C and D, stood edge to edge, and the router left 32 M4 spacing violations between their pin shapes. Each row now stands 0.2 um back from its band edge, and the router ends with none. Global routing ends with 10 gcell edges over the capacity left after the 15% adjustment, each still with free tracks, and none short of real tracks; running all fifty rounds (trial-9) did not remove them. The busiest layer is M6 at 33% of its resources, and the wire length is 1.37 m. The kit's LEF has no antenna rules, and the antenna check reports none.

Trial-9 differs from trial-8 only in names: the macro clock buffers, the clock gate copies and the scan enable buffers had nets of the same name as their cells, which the sign-off command's netlist reader refused (``Cannot add cell `\clkbuf_macro_0' because a signal with the same name was already created``). The timing and layout figures are identical.

Measured on trial-9
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core insertion at SS
     - 254.6 to 328.2 ps (early and late arrival), mean register arrival 287.3 ps
   * - Register spread at SS (mean of early and late)
     - 25.0 ps; port registers within 15.2 ps of the tree mean
   * - SRAM clock pins against the schedule (all at the tree mean)
     - -4.3 to +11.1 ps at SS, -3.3 to +14.9 ps at FF
   * - SLVT share
     - 11.7% of 165,534 instances
   * - Hold buffers
     - 8,520, 2.77% of the standard-cell area
   * - Utilization after routing
     - 67.1% (keep-out outside the measure)
   * - Stage times
     - placement 92 s, repair 62 s, tree 32 s, setup repair 65 s, hold repair 20 s, global route 51 s, detailed route 56 s, ECO 50 s, fill and final 36 s

The SRAM clock of the quarter-sine Q macro of lane 6 is 14.9 ps late at FF against a 15 ps tolerance, so the schedule has almost no margin. The picture ``runs/images/trial9_routed.png`` was drawn by ``flow/picture.tcl`` from the routed DEF of trial-9 at 0.5 um per pixel.

Trial-10 and trial-11
---------------------

The sign-off command's electrical check on trial-9 found 39 ports that met logic with no buffer between (``runs/signoff_trial11.rst``). Repair now starts by buffering every switching port, 280 buffers in all (trial-10). That took routed setup at SS from +13.8 ps to +2.8 ps, on the scale products of lane 4, inside the 2 ps by which the flow's extraction may differ from sign-off's. The routed ECO then repaired setup to a 5 ps margin on the extracted wires (trial-11).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - SLVT share
     - SRAM clocks against the schedule, SS / FF (ps)
   * - trial-9
     - +13.8
     - +12.3 / +4.6
     - 11.7%
     - -4.3 to +11.1 / -3.3 to +14.9
   * - trial-10
     - +2.8
     - +18.7 / +4.0
     - 8.7%
     - -0.7 to +14.7 / -1.1 to +12.1
   * - trial-11
     - +6.8
     - +18.7 / +4.0
     - 8.7%
     - -0.7 to +14.7 / -1.1 to +12.1

The sign-off command's own timing on trial-11 is +11.1 ps of setup at SS and +1.9 ps of hold at FF, and its whole run ends in SIGNOFF PASS (``runs/signoff_trial11.rst``). The picture ``runs/images/trial11_routed.png`` was drawn from the routed DEF of trial-11 at 0.5 um per pixel.
