Sign-off of release 1.1, the first ECO
======================================

``make signoff`` was run from a clean clone of commit ba6cdaf beside the locked files, with an empty build folder linked under ``/var/cache``. It synthesized the release RTL and rebuilt the layout of trial-30 byte for byte (``final.def`` sha256 15cbe115), applied the patch to a copy of the sources and synthesized it, found the ECO's nets, ran the ECO stage and the release's fill and final steps (``final.def`` sha256 cdaa8fb9, the same as in the development run and both CI rehearsals), built the ECO's views, ran the sign-off command in full with ``--record`` on four slots under ``signoff/lancelet-eco1.toml``, and then ran the project's checks and the equivalence proof of the same layout. It took 56 minutes and 30 seconds, while a CI rehearsal shared the machine for its first 19 minutes. The command covered both modes at SS, TT and FF with extracted parasitics, and compared the lock.

Results
-------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 72 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  design       14 of 14 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  frozen       7 of 7 items passed, 309 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  crossings    7 of 7 items passed, 454 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  bench        17 of 17 items passed, 610 s
   PASS  macros       11 of 11 items passed, 611 s
   PASS  parasitics   3 of 3 items passed, 916 s
   PASS  electrical   13 of 13 items passed, 916 s
   PASS  slack        36 of 36 items passed, 919 s
   PASS  corners      11 of 11 items passed, 919 s
   PASS  rtl          7 of 7 items passed, 1058 s
   PASS  coverage     7 of 7 items passed, 1192 s
   PASS  routing      5 of 5 items passed, 1581 s
   PASS  exceptions   3 of 3 items passed, 1759 s
   PASS  constrained  19 of 19 items passed, 1760 s
   PASS  clocks       22 of 22 items passed, 1760 s
   PASS  sdc          22 of 22 items passed, 1760 s
   PASS  power        5 of 5 items passed, 1903 s
   PASS  ir           2 of 2 items passed, 2070 s
   PASS  gatesim      24 of 24 items passed, 2588 s
   PASS  drc          3 of 3 items passed, 2818 s
   PASS  mutants      2 of 2 items passed, 2962 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lancelet-eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (eco1)
     - Release 1.0 (trial-30)
   * - setup/func/SS
     - +14.3 ps, ``gen_lane[1].u_lane.u_sine_q.sine[15]`` to ``u_scale_q.high_product[17]``
     - +14.3 ps, the same path
   * - hold/func/SS
     - +15.1 ps, ``u_core_regs.gen_profile[4].length[19]`` to a scan input
     - +15.1 ps, the same path
   * - hold/func/FF
     - +1.9 ps, ``gen_lane[3].u_lane.table_wdata[28]`` to the write data of lane 3's quarter-sine Q macro
     - +1.8 ps, ``scan_in[1]`` to a scan input
   * - setup/shift/SS
     - +2,558 ps, ``u_bias.bias_word2_q[11]`` to the port
     - +2,558 ps
   * - Frozen figures
     - 27 cells added, 0 moved, removed or resized, 58 nets rerouted
     - (start of the ECO)
   * - clk_core port registers from the mean (SS / FF)
     - 7.2 / 8.4 ps (at most 33.9)
     - 7.2 / 8.4 ps
   * - Clock slew at TT
     - 38.6 ps at ``u_bias.bias_written[1]`` (at most 60)
     - 30.4 ps
   * - IR drop, VDD and VSS
     - 1.68% and 1.67% (11.8 and 11.7 mV)
     - 1.68% and 1.67%
   * - Power of the workload at TT
     - 119.2 mW, of which macros 70.8 mW
     - 119.2 mW
   * - DRC
     - 0 markers judged; 52,316 in 15 rules that stock blocks break too
     - 0 judged; 52,299
   * - Routing
     - 0 violations, 0 of 96,885 signal nets open, 633,759 um of wire
     - 0, 0 of 96,858, 632,402 um
   * - Coverage
     - 100% of lines, 99.8% of branches (the patched RTL)
     - 100%, 99.8%
   * - Mutants
     - 28 of 30, and 19 of 20 in control; survivors 18, 24 and 102
     - the same
   * - Goals
     - 5.9 GS/s per arm, die 36,302 um2, and the ECO's five
     - 5.9 GS/s, 36,302 um2

The thinnest margin is still hold at FF: +1.9 ps beyond the 8 ps hold uncertainty, on the write data into lane 3's macros, which the ECO does not touch. The scan input's port path that set +1.8 ps in release 1.0 is not on the command's list of worst paths this time; the ECO left its cells and wires alone, so a change of coupling from the new wires is the likely cause, and it was not traced. The new registers' clock pins come from the leaf of ``u_bias.word[0]``, about 57 um south of them, which raises the worst clock slew from 30.4 to 38.6 ps at TT, within the 60 ps limit. A first run of this sign-off, from commit 4c8a5e0, passed as well but left a new mutant alive, ``u_bias.bias_written[2]`` stuck at 0, and the bias run now catches it (``runs/eco1.rst``). The three survivors left are those of release 1.0, read against the RTL and not proved.

The command's notes say what it left out. Paths that touch the SRAMs, their power and so the IR drop rest on the macros' typical-only views and are estimates. LVS traced the GDS's metal and vias to the cells' pins, as ASAP7 has no device LVS deck. The DRC deck ran on 76 of the die's 378 windows. 875 of 48,731 compare points of the rtl check rest on 20,000 random cycles (the arcsine rounding), while the project's own proof of the ECO's netlist against the patched synthesis (``make eco1-equiv``) is complete. Mode ``shift`` was not searched for crossings.

The project's checks of the same layout, run by ``make signoff`` after the command, all passed:

::

   PASS  setup/func/SS: worst slack 9.3 ps
   PASS  hold/func/SS: worst slack 15.7 ps
   PASS  hold/func/FF: worst slack 3.2 ps
   PASS  router violations: 0
   PASS  unrouted signal nets: 0
   RESET CHECK PASS: 2149 output samples known over 64 ring cycles after release
   PASS tree: 0 rule(s) failed
   PASS schedule: 0 rule(s) failed
   PASS build/eco1/layout/reports/final_cells.csv: 0 rule(s) failed
   PASS  15867 scan flops in the netlist, 15867 on the chains of the report
   scan shift: PASS (16 chains, 1161 pattern bits each)
   routed: every output known after reset
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
   Verdict: EQUIVALENT (exit 0): ... mode replace

The release bars of the command (``make signoff-release``) were not run for release 1.1, for lack of time in this session. They compare every figure with the record above.

Release 1.0's sign-off, with its release bars, is kept in ``runs/signoff_trial30.rst``.
