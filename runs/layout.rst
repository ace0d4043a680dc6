Four-lane layout, runs trial-12 to trial-30
===========================================

These runs took the four-lane block from the new floorplan to a routed, filled and merged GDS on eight threads. Trial-12 used the landed RTL at LANES = 4 (89,833 cells). From trial-15 on the netlist is the generalized RTL with the link reset fixed (83,401 cells), which shrank the outline from 133.8 x 267.8 um to 131.5 x 263.0 um of core. Most runs were judged at global routing, which takes under four minutes from the floorplan, and only the candidates were routed. The table of every run is in ``runs.csv``.

Floorplan
---------

The bands are sized from the synthesized area of what they hold (plan, Floorplan). For the 83,401-cell netlist the floorplan gives:

.. code-block:: text

   band A       43.20 um tall,   3239.4 um2 of cells and macros
   band B       43.20 um tall,   3241.3 um2 of cells and macros
   band middle  85.32 um tall,   7615.4 um2 of cells and macros
   band C       43.20 um tall,   3272.8 um2 of cells and macros
   band D       48.06 um tall,   3947.6 um2 of cells and macros
   utilization 63.0 % of the core less the keep-out

The lane bands are set by their macro row, not by their cells, so they carry some spare room while the middle band is the densest. After placement of trial-26 the floorplan check reads A 60.5%, B 67.0%, middle 66.2%, C 65.7% and D 62.7%.

Global routing
--------------

Trial-12 routed cleanly in detail (no router violation, setup +11.3 ps), but its first global route left 5 gcell edges over the 15% adjusted capacity, all one track over and with free tracks. The congestion report put them at x 27 to 44 um, y 85 to 101 um, where the trace row sat on the middle band's south edge right over band C's quarter-sine pair, an 84 um wall of macros with a 0.6 um gap:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:18 usage:19 congestion:1
       bbox = (26.7900, 94.0500) - (27.3600, 94.6200) on Layer -

Each later run moved the overflow somewhere else, always one track on a few edges, so each kind of place was fixed by its cause:

* The trace row is centred in the middle band (trial-13). Centred, it faces the keep-out, so it keeps west with its pairs 5% of the core apart and leaves a 15 um channel to the keep-out (trial-20). Pairs 2 um apart put the facing pins of two macros into one narrow channel and overflowed 14 edges (trial-19).
* Two lane rows stacked in x stood under a micron apart, and the gap drew routes into the pin escapes at the macro edges. Lane bands are now at least a macro row, a setback and a 1 um channel, and the rows alternate between the north and the south edge of their bands, so the rows of A and B, and of C and D, stand 2 um or more apart (trial-15, trial-24). Blocking the gap on M1 to M4 instead gave no better result (trial-17).
* Routes turned round the keep-out's corners. A 3 um soft blockage keeps global placement back from the keep-out (trial-14), the clock pin moved 6 um clear of its north-west corner (trial-17), and the first placement now guides the middle band's corners north and south of the keep-out to lanes B and C, whose output stages talk to the DAC pins beside them, so shared logic there no longer reaches the rest of the band round the corners (trial-22).

Routability-driven placement and a 6 um halo made things worse (trial-16, trial-18), and so did a keep-out aligned to the router's 0.57 um gcells (trial-23). Widening only the keep-out's routing blockage to whole gcells cut the rails of the rows' end cells from the supply (trial-21). Holding back 30% of the capacity in a 1.2 um ring round the keep-out spread the overflow to 32 edges along its sides (trial-27), so the demand at its corners is the pins of the cells placed beside it rather than routes passing by.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over adjusted capacity
   * - trial-12
     - bands sized by area, trace row on the middle band's south edge
     - 5
   * - trial-14
     - trace row centred, lane rows at their band's outer edge, soft halo
     - 1
   * - trial-15
     - new netlist, lane bands with a 1 um channel
     - 4
   * - trial-22
     - trace row west, clock pin moved, middle band's corners to lanes B and C
     - 3 (stacked rows of A and B)
   * - trial-24
     - lane rows alternate between band edges
     - 1 (keep-out's south-west corner)
   * - trial-26
     - tree stage with the written schedule
     - 1 (keep-out's north-west corner)
   * - trial-28
     - rows stop 1.2 um short of the keep-out
     - 0 in the first route, 1 after the repair's reroute
   * - trial-29
     - clk_core tree with one branch per band
     - 2 in the first route, 1 after the repair's reroute (keep-out's south-west corner)
   * - trial-30
     - no cells in a 5 um strip west of the keep-out's halo
     - 0 in the first route and after the repair's reroute

Trial-26 still left one edge at a corner of the keep-out, in the first route and after the repair's incremental reroute. Holding back capacity round the keep-out only spread the overflow along its sides (trial-27), which showed that the demand was the pins of the cells placed against its edges. In trial-28 the rows that reach within 1.2 um of the keep-out end 1.2 um west of it, and the first global route has no edge over the adjusted capacity. The repair's incremental reroute, which detailed routing follows, leaves one edge one track over in the channel between the trace row and the keep-out (x 95.2 um, y 126.0 um), with free tracks left. Moving the trace row further west, to leave that channel 19 um wide, gave 2 and 3 edges instead. Detailed routing of trial-28 ends with no violation and no unrouted net, and the item stays open in ``signoff/pending`` under ``global_route_overflow``. The global route stage writes its congestion report, which the incremental reroute overwrites, and ``make check-route`` fails on any overflow that the pending list does not name.

The edges left over by trial-28 and trial-29 were always the gcells just west of the keep-out, at its corners or in the channel beside it, and the congestion report gave them as vertical: every route between the parts of the block north and south of the keep-out passes west of it, and the nearest column of gcells also carried the pins of the cells placed there. A second full global route after the repair, in place of the incremental reroute, left one edge too (at the north-west corner), and a first route without timing weights left two. Trial-30 adds a partial placement blockage, 5 um wide, from the west edge of the 3 um halo to 8 um west of it, reaching 8 um past the keep-out's north and south sides. Global placement held it to 24% of its area against the 40% allowed, and legalization, which takes a partial blockage as a hard one, moved the rest out, so the routed layout has no cell in it. The first global route and the repair's reroute then end with no edge over the adjusted capacity (``make check-route``: no gcell edge over the adjusted capacity), and ``signoff/pending`` has no open item.

SRAM clock schedule
-------------------

Trial-24 kept every SRAM clock at the tree mean with the old tree stage. Trial-25 is the first run of the tree stage that builds any written offset: it hangs each macro's own buffer on a net of the register tree, with delay cells if needed, and measures every macro in rounds. The schedule wrote +15 ps on the four quarter-sine Q macros, whose address path was the worst into the macros (+25 ps at SS in trial-24) while their read data had over 200 ps to spare. Those pins landed within 7 ps of +15 ps, but four zero-offset pins arrived 16.6 to 27.2 ps early after routing. Each of them hung on a wire of 40 to 60 um from its buffer to its pin, which the placement estimate overstates by about a third of a picosecond a micron:

.. code-block:: text

   instance                            written  built  wire um   routed
   gen_lane[0].u_lane.u_qsine_i.u_ram     +0.0   -1.1     59.1    -27.2
   gen_lane[0].u_lane.u_asine_i.u_ram     +0.0   +1.0     51.9    -20.4
   gen_lane[3].u_lane.u_qsine_i.u_ram     +0.0   -1.2     48.9    -16.6

Trial-26 aims each tap and delay chain at the written offset plus that drift. Trace macro 3 has no clk_mon leaf within 50 um of its pin, so the schedule writes it +15 ps, which its paths, with over 1.7 ns of slack, can take. Every routed SRAM clock pin of trial-26 lies within 7.7 ps of its written offset at SS, and within 19.1 ps of the tree mean at SS and FF (``views/clock_schedule_routed.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-24
     - trial-25
     - trial-26
   * - Worst SRAM clock error at SS (ps)
     - not checked against the new schedule
     - 27.2
     - 7.7
   * - Setup at SS (ps)
     - +16.4
     - +11.3
     - +7.3
   * - Hold at SS / FF (ps)
     - +13.1 / +3.4
     - +15.8 / +4.7
     - +16.8 / +4.3
   * - Hold buffers, share of cell area
     - 3.12%
     - not checked
     - 3.36%

Clock tree with one branch per band (trial-29)
----------------------------------------------

Up to trial-28 the clk_core tree was the tree builder's own, from the root beside the keep-out. From trial-29 the tree stage builds the plan's trunk and branches first: a BUFx16f beside the clock pin, a trunk to a spine buffer at the mean x of the sinks (75.7 um) in the middle of the middle band, and one branch buffer at the centre of each band. Each register and clock gate moves to the branch of the band it stands in (trial-29: middle 1,669 sinks, A 450, B 1,130, C 689, D 354, clock gates counted once). These cells are kept from the tree builder's changes, which builds a tree under each branch and balances the branches against each other. Against trial-28:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - trial-28
     - trial-29
     - trial-30
   * - Latest clk_core arrival (ps, limit 380)
     - 283.6
     - 310.8
     - 312.8
   * - Register spread (ps, limit 60)
     - 34.5
     - 20.9
     - 26.7
   * - Port registers from the tree mean (ps, limit 30)
     - 10.5
     - 6.6
     - 4.8
   * - SRAM clocks from their written offsets (ps, limit 15)
     - 8.9
     - 10.2
     - 6.6
   * - Setup by the flow's extraction (ps)
     - +8.8
     - +9.5
     - +9.3

The trunk and spine add about 27 ps of insertion and take 8 to 14 ps off the register spread. Trace macro 3, the one clk_mon pin written +15 ps, landed 10.2 ps short of it in trial-29 and 6.6 ps in trial-30.

Trial-30
--------

Trial-30 is the release layout. The figures below are by the flow's own extraction and the project's checks (``make check-route check-clock-tree check-clock-schedule check-cells check-floorplan check-scan-shift``):

.. code-block:: text

   PASS insertion at slow: latest late arrival 312.8 ps at u_core_regs.gen_profile[1].length[73]$_SDFFE_PP0P_/CLK, limit 380 ps
   PASS port-registers at slow: 85 within 4.8 ps of the tree mean, limit 30 ps
   PASS register-spread at slow: 13075 registers within 26.7 ps, limit 60 ps
   PASS schedule-tracking: routed offsets within 6.6 ps of the written ones at SS, limit 15 ps
   PASS schedule-bound: routed offsets within 16.0 ps of the tree mean at SS and FF, limit 100 ps
   PASS slvt-share: 6.94% of 96,062 instances, limit 25%
   PASS hold-buffers: 5,756 buffers, 448.9 um2, 3.18% of 14134.0 um2 of standard cells
   PASS utilization: 67.2% of 33,859 um2 (core less 720 um2 of keep-out)
   PASS band utilization: A 61.0 %, B 67.1 %, middle 65.8 %, C 66.4 %, D 62.6 %
   PASS  setup/func/SS: worst slack 9.3 ps
   PASS  hold/func/SS: worst slack 15.7 ps
   PASS  hold/func/FF: worst slack 3.2 ps
   PASS  global route: no gcell edge over the adjusted capacity
   PASS  router violations: 0
   PASS  unrouted signal nets: 0
   scan shift: PASS (16 chains, 1161 pattern bits each)

The sign-off command's slack and electrical checks on the DEF of trial-30 (``signoff run --only slack,electrical``, 16 minutes) gave setup +14.3 ps and hold +1.8 ps. The worst hold paths are a scan input's port path into a lane-1 register and the write data into lane 3's quarter-sine Q and arcsine I macros (+1.8 to +3.4 ps at FF), where the late Q macro clocks and the 8 ps hold uncertainty meet. The sign-off command's full result on trial-30 is in the sign-off record of the four-lane block.
