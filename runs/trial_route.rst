First route, run trial-5
========================

This run took the placed database of trial-3 (RTL of commit 1ac57ec) through the clock trees, setup and hold repair, global and detailed routing, fill and the GDS merge, with the stages of commit c524d53 on six threads. It is the first routed layout of the block. It was timed by the flow with extracted parasitics at SS (setup and hold) and FF (hold), with 5% OCV and the sign-off uncertainties. The sign-off command was not run on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS WNS / TNS (ps)
     - Hold SS WNS (ps)
     - Hold FF WNS / TNS (ps)
   * - Placement, estimated clock (trial-3)
     - -21.3 / -185
     - not run
     - not run
   * - Clock trees
     - -209.5 / -189,789
     - -66.3
     - -42.0 / -7,305
   * - Setup repair
     - -90.6 / -64,818
     - -68.7
     - -44.3 / -7,243
   * - Hold repair
     - -90.6 / -64,808
     - +10.8
     - +1.2 / 0
   * - Global route
     - -113.5 / -105,930
     - +17.9
     - +7.2 / 0
   * - Routed, filled, extracted
     - -96.7 / -73,665
     - +14.5
     - +1.5 / 0

The clk_core tree has 257 to 340 ps of insertion at SS after routing, inside the 380 ps budget, with 83 ps between the earliest and latest register or macro clock pin. The tree builder's own skew was 19 ps; the rest comes from the 630 copies of the clock gates, one per group of 32 registers, whose clock pins sit about 190 ps into the tree. The SRAM clock pins lie -2.7 to +23.6 ps from the register mean at SS, and four of them are more than 15 ps off. About 7,800 hold buffers were added, about 2.5% of the standard-cell area. Global routing had no edge short of tracks (23% of the resources used, 33% on M6), and the wire length is 1.36 m.

The detailed router ended with 32 violations, all M4 spacing between the macros of bands A and B and of bands C and D, which the floorplan places edge to edge across the band boundary. ASAP7 has no antenna rules in this flow, and the antenna check reported none. The GDS merge wrote the design with the SRAMs as empty abstracts, as the kit ships them.

Diagnosis
---------

The failing endpoints after routing, by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Worst (ps)
     - Endpoints
   * - scan_en to a clock gate's test enable
     - -96.7
     - 518
   * - scan_en to an SRAM enable
     - -64.3
     - 18
   * - scan_en to a scan flop's enable
     - -53.5
     - 1,261
   * - Functional data paths
     - -33.3
     - 284

The specification budgets the scan ports at 40% of their clock's period in every mode, so in the functional mode scan_en arrives 271 ps after the clock edge and must reach about 23,000 enables across the die within the rest of a 678 ps cycle. The clock gates fail worst because their enable setup is 64 to 86 ps and their clock pins are early. The placement estimate hid this, because it put the copied gates at the register latency and had no real tree. A pipelined scan enable, with registered copies near each region that are themselves outside the chains, would give each region a whole cycle. The functional misses are the lane control fanouts named in the trial placement record (``begin_chirp`` and ``loading`` into the phase generator, the scale products).

Sign-off timing
---------------

The sign-off command's bench, slack, clocks and goals checks were started on the routed DEF of this run (``signoff run signoff/lancelet.toml --only bench,slack,clocks,goals``). The run was stopped by its 40-minute time-out after the slack check, so the clocks and goals checks gave no result. Its own extraction agrees with the flow's within 2 ps on the worst setup path. From its report:

::

   PASS  bench        17 of 17 items passed, 122 s
   FAIL  slack        34 of 36 items passed, 1621 s
           fail setup/func/SS: -0.098664 ns (at least 0), scan_en to gen_lane[1].u_lane.u_cg_datapath.u_icg_copy_111/SE; 1906 of 72630 endpoints miss, by 62.48 ns in all
           fail hold/func/FF: -0.003063 ns (at least 0), scan_en to gen_lane[6].u_lane.u_qsine_i.u_ram/we_in; 1 of 69916 endpoints miss, by 0.003063 ns in all

Setup and hold pass in the shift mode at every corner, and hold passes in the functional mode at SS and TT.

Not run
-------

The rest of the sign-off command's checks, the scan shift simulation, the schedule check, the SLVT and hold-buffer scripts and the equivalence proof of the routed netlist. The routed layout is not part of CI. The router's 32 spacing violations are not fixed; a small gap between the macro rows of neighbouring bands in the floorplan would remove them.

The picture ``runs/images/trial5_routed.png`` was drawn by ``flow/picture.tcl`` from the routed DEF at 0.25 um per pixel.
