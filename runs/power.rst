Power of the sustained workload, trial-30
=========================================

The sign-off command's power check of the release run (sign-off record of the four-lane block) took the activity of the bench's ``workload`` run, which chirps without a pause on all four lanes and checks every DAC sample, over its chirps from 81,866 to 87,686 ns, and timed it on the routed layout of trial-30 in mode ``func``. It reports one corner, TT, which is its default. SS and FF were not reported, and leakage at SS would be several times the TT figure.

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - mW
   * - Total
     - 119.2
   * - Macros (16 table macros at 1.475 GHz, 4 trace macros at 400 MHz)
     - 70.8
   * - Sequential cells
     - 22.2
   * - Combinational cells
     - 13.0
   * - Clock network
     - 13.2
   * - Of the total, internal, switching and leakage
     - 100.7, 15.8 and 2.7

The macros are 59% of the block's power. Their Liberty charges 1.345 pJ on each clock edge, which is 3.97 mW for a 256x32 macro at 1.475 GHz and 1.08 mW for a 256x64 macro at 400 MHz, 67.8 mW for the 20 macros, and the rest of the 70.8 mW is their pin activity. The specification estimates 1.8 mW for each 256x32 macro and 0.8 mW for each 256x64 macro, 32.0 mW in all, so the Liberty figure is more than twice the estimate. The drop analysis carries the Liberty figure and adds nothing on top, and gave 1.68% on VDD and 1.67% on VSS against the 3% limit. Against trial-28 (118.8 mW, 1.59% and 1.44%) the clock network grew by 0.4 mW with the per-band tree, whose clk_core tree has 925 buffers against 816.

Every macro figure, and so the total and the IR drop, is an estimate, because the SRAMs have only a typical view whose power is a fixed energy a clock edge. The activity comes from a run without cell delays, so glitch power is left out.
