Four-lane layout, runs trial-12 to trial-28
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

Each later run moved the overflow somewhere else, always one track on a few edges, so we fixed each kind of place by its cause:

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

Trial-26 still left one edge at a corner of the keep-out, in the first route and after the repair's incremental reroute. Holding back capacity round the keep-out only spread the overflow along its sides (trial-27), which showed that the demand was the pins of the cells placed against its edges. In trial-28 the rows that reach within 1.2 um of the keep-out end 1.2 um west of it, and the first global route has no edge over the adjusted capacity. The repair's incremental reroute, which detailed routing follows, leaves one edge one track over in the channel between the trace row and the keep-out (x 95.2 um, y 126.0 um), with free tracks left. Moving the trace row further west, to leave that channel 19 um wide, gave 2 and 3 edges instead. Detailed routing of trial-28 ends with no violation and no unrouted net, and the item stays open in ``signoff/pending`` under ``global_route_overflow``. The global route stage writes its congestion report, which the incremental reroute overwrites, and ``make check-route`` fails on any overflow that the pending list does not name.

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

Trial-28
--------

Trial-28 is the release layout. All figures are by the flow's own extraction and the project's checks:

.. code-block:: text

   PASS insertion at slow: latest late arrival 283.6 ps at u_sequencer.p0[16]$_SDFFE_PP0P_/CLK, limit 380 ps
   PASS port-registers at slow: 85 within 10.5 ps of the tree mean, limit 30 ps
   PASS register-spread at slow: 13075 registers within 34.5 ps, limit 60 ps
   PASS schedule-tracking: routed offsets within 8.9 ps of the written ones at SS, limit 15 ps
   PASS schedule-bound: routed offsets within 18.8 ps of the tree mean at SS and FF, limit 100 ps
   PASS slvt-share: 5.82% of 96,701 instances, limit 25%
   PASS hold-buffers: 6,676 buffers, 532.5 um2, 3.76% of 14170.8 um2 of standard cells
   PASS utilization: 67.3% of 33,859 um2 (core less 720 um2 of keep-out)
   PASS  setup/func/SS: worst slack 8.8 ps
   PASS  hold/func/SS: worst slack 16.7 ps
   PASS  hold/func/FF: worst slack 5.5 ps
   OPEN  global route: 1 gcell edges over the adjusted capacity, listed in signoff/pending
   PASS  router violations: 0
   PASS  unrouted signal nets: 0

Against trial-26 the register spread grew from 19.9 to 34.5 ps and the port registers moved from within 6.6 to within 10.5 ps of the mean, both well inside their limits. The clk_core tree is the tree builder's own, from the root beside the keep-out. The plan's trunk with one branch per lane band was not built, and the tree meets the insertion and skew limits without it. The sign-off command's result, with the equivalence proof and the scan and reset checks of the routed netlist, is in the sign-off record of the four-lane block.
