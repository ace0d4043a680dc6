Trial placement, runs trial-1 to trial-4
========================================

These runs took the full-size block through synthesis, the floorplan, the power grid, the scan flop swap and stitching, global placement, repair and detailed placement, and timed it at SS with 5% OCV, 20 ps of uncertainty and the clock estimated at its 380 ps insertion budget. No clock tree was built and nothing was routed, so hold, insertion delay and skew are not measured yet.

Size
----

The first synthesis at LANES = 8 gave 164,161 cells, twice the plan's estimate of 82,000 instances, with 28,253 flops and 22,825 inverters. The inverters follow from the scan flops, whose only output is QN, because synthesis keeps every register's polarity for the equivalence proof. The eight lanes were about 81% of the cells.

A first area pass on the lane registered resolved values in the interpolation, scale and arcsine stages instead of carry-save pairs, and replaced the phase generator's four-entry boundary table by one current boundary. That took the block to 146,813 cells and 23,274 flops (run trial-2 onwards). The phase generator is now about half of each lane, mostly carry-save trees that prepare the first boundary's increments within two cycles of the broadcast.

LANES stays at 8. The specification's per-arm rate of 11.8 GS/s is 8 lanes at 1.475 GHz, and every lane count that comes nearer 82,000 instances (4 lanes would give roughly 100,000 cells) misses that rate by the same factor. The instance count remains an open item.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-1
     - trial-2
     - trial-3
     - trial-4
   * - Synthesized cells
     - 164,161
     - 146,813
     - 146,813
     - 146,859
   * - Flops
     - 28,253
     - 23,274
     - 23,274
     - 23,274
   * - Core (um)
     - 177.66 x 355.32
     - 170.15 x 340.74
     - 170.15 x 340.74
     - 170.15 x 340.74
   * - Utilization at floorplan / placed
     - 63.0% / 65.5%
     - 62.9% / 65.3%
     - 62.9% / 65.3%
     - 62.9% / 65.3%
   * - SRAM clocks in the estimate
     - 40 ps early
     - 40 ps early
     - at the register latency
     - at the register latency
   * - clk_core worst setup slack
     - +4.3 ps
     - -51.6 ps
     - -21.3 ps
     - +2.2 ps
   * - clk_core TNS, failing endpoints
     - 0, 0
     - -1,931.8 ps, 206
     - -184.8 ps, 22
     - 0, 0
   * - clk_mon, clk_ring worst slack
     - +177.1, +2,223.8 ps
     - +788.2, +2,234.7 ps
     - +38.2, +2,233.1 ps
     - +423.5, +2,232.7 ps
   * - Global route overflow after placement
     - 0
     - 0
     - 0
     - 0
   * - Static IR drop estimate (VDD / VSS)
     - 2.41% / 2.32%
     - not recorded
     - 1.81% / 1.89%
     - 2.18% / 1.99%

Trial-1 used the RTL before the lane area pass and the flow of commit 7be2d25. Trial-2 and trial-3 used the RTL of commit 1ac57ec. Trial-3 used the flow of commit 3a19a2a. Trial-4 is the rehearsal of CI on a clean clone of commit 0cccf4f (RTL of 23f9dd2, flow of 3a19a2a), whose only RTL change after trial-3 is the ring's RESET_FLAGS fix.

Diagnosis and fixes
-------------------

In the first runs of the flow on the real netlist clk_core missed by 176 ps, with 9,636 of the 10,023 failing endpoints on scan-enable pins. scan_en is timed on clk_core with 40% of the period as input delay in every mode, as the specification asks, and it reaches 23,000 flops and every SRAM's enable. A scan-enable network built at placement (the table gating from an inverted branch), repair that keeps closing reachable paths, and routing of the enable nets on M6 and M7 took the miss to -67 ps with 16 failing endpoints. Placement on its own scattered the eight identical lanes over the die, so phase registers sat far from their tables. Each cell is now guided to the band of its nearest named cell, macro or port for the first global placement, and the guides are removed before timing-driven placement. That gave trial-1 at +4.3 ps.

After the area pass, trial-2 missed by 51.6 ps on the Q arm's address into the quarter-sine macros:

::

   -51.6 ps  gen_lane[6].u_lane.u_phase_gen.phase[22]/QN -> gen_lane[6].u_lane.u_qsine_q.u_ram/addr_in[7]
   -47.0 ps  gen_lane[6].u_lane.u_phase_gen.phase[22]/QN -> gen_lane[6].u_lane.u_qsine_q.u_ram/addr_in[0]

That path carries the skew add and the fold, and the estimate clocked the macros 40 ps early as the first plan scheduled them. The read data out of the macros had more than 250 ps to spare, so the early macro clock bought nothing there. With the SRAM clocks at the register latency (trial-3) the miss moved to the lane's control fanout:

::

   -21.3 ps  gen_lane[4].u_lane.u_phase_gen.loading/QN -> gen_lane[4].u_lane.u_phase_gen.lane_step[39]/D
   -20.3 ps  gen_lane[3].u_lane.u_phase_gen.operand_index[0]/QN -> gen_lane[3].u_lane.u_phase_gen.operand_b[39]/D

The ``loading`` register drives the select of 40-bit operand multiplexers through five buffer stages (about 150 ps) before the adder. Copies of that register in the RTL, one per operand group, are the next fix.

Trial-4 differs from trial-3 only by the ring's RESET_FLAGS fix, yet clk_core came out at +2.2 ps with no failing endpoint, and clk_mon at +423.5 ps instead of +38.2 ps. The worst paths are the same ``loading`` fanout (+2.2 ps to ``phase[37]`` of lane 5). A small netlist change therefore moves the placed clk_core slack by about 20 ps, so the margin at placement is thin and the fanout fix above still stands. clk_mon's worst path, from ``REFERENCE_DELAY`` into the lock-in error register, has 38 ps left.

The floorplan rule check passed on trial-3 (utilization 65.3% of the core less the keep-out, keep-out shape and emptiness, pin sides, DAC pin order, macro orientation and bands, signal layers, 16 chains of 580 to 1,715 flops inside their domains). ``signoff run --early`` on the placed DEF of trial-1 gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing.

Not run
-------

Clock tree synthesis, hold repair, routing, GDS, extraction and the full sign-off. The IR figures are the flow's own estimate at SS with default activity, not sign-off's drop analysis, and the SRAMs have a typical view only.

The pictures in ``runs/images`` were drawn by ``flow/picture.tcl`` from the placed DEF of trial-4, ``trial_placed.png`` at 0.2 um per pixel and ``trial_placed_floorplan.png`` at 0.3 um per pixel, where the standard cells are too small to be drawn.
