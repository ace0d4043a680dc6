Lane count from trial synthesis
===============================

The lane count is the block's sizing parameter, planned at 8 and accepted from 4 to 10. The trial synthesis of the first landed RTL at eight lanes gave 145,950 cells (runs trial-6 to trial-11), 1.8 times the planned 82,000 instances, so we synthesized the same RTL at four lanes and then the generalized RTL at four, five and eight. Each run is ``make synth`` at the slow corner with the flow's settings, the other lane counts with ``TOP_PARAMETERS=LANES=N`` in a build folder of their own.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lanes
     - Cells
     - Flops
     - Area with macros (um2)
     - Macros
   * - first landed RTL (run trial-11)
     - 8
     - 145,950
     - 23,274
     - not recorded
     - 36
   * - first landed RTL
     - 4
     - 89,833
     - 15,857
     - 20,761
     - 20
   * - lane count generalized, link reset fixed
     - 4
     - 83,401
     - 15,864
     - 20,002
     - 20
   * - lane count generalized, link reset fixed
     - 5
     - 110,838
     - 17,788
     - 24,960
     - 24
   * - lane count generalized, link reset fixed
     - 8
     - 145,532
     - 23,266
     - 33,813
     - 36

At four lanes the first RTL split into about 14,000 cells a lane over a common part near 33,700. The generalized phase generator carries carry-save rows for the weights of its own lane count, which at four lanes are smaller than the eight-lane ones, so the four-lane netlist shrank by 6,400 cells, while the eight-lane netlist stayed within 0.3% of the first one. Five lanes cost 27,400 cells more than four: besides the lane itself, a lane count that is not a power of two turns each multiply by L into a shift and add, and synthesis sized the longer adders up to meet the clock. Four lanes therefore come nearest the planned 82,000 instances, at 5.9 GS/s per arm, and the block is built with LANES = 4. The outline is sized from the four-lane netlist (plan, Floorplan).

The five- and eight-lane runs used four threads and the four-lane run eight, so their counts are not repeatable to the cell against each other.
