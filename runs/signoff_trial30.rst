Sign-off of the four-lane block, trial-30
=========================================

``make signoff`` was run from a clean clone of commit fe97b27 on this machine, with an empty build folder linked under ``/var/cache``. It synthesized the RTL, rebuilt the layout of trial-30 byte for byte (the same ``final.def`` as the development run and the CI rehearsal, sha256 15cbe115), built the views, ran the sign-off command in full with ``--record`` on four slots, and then ran the project's checks of the same layout. The command covered both modes, ``func`` and ``shift``, at SS, TT and FF with extracted parasitics. It took 101 minutes and 38 seconds, views and checks included, while a CI rehearsal shared the machine for its first 30 minutes. The clone stood in a folder with no copy of the locked files beside it, so the lock check had nothing to compare and reported N/A; the release bars below ran from a clone that has them.

Results
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 99 s
   PASS  structure    6 of 6 items passed, 107 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  crossings    7 of 7 items passed, 427 s
   PASS  lvs          7 of 7 items passed, 702 s
   PASS  electrical   13 of 13 items passed, 1438 s
   PASS  parasitics   3 of 3 items passed, 1449 s
   PASS  slack        36 of 36 items passed, 1456 s
   PASS  corners      11 of 11 items passed, 1458 s
   PASS  coverage     7 of 7 items passed, 1464 s
   PASS  bench        17 of 17 items passed, 2629 s
   PASS  rtl          7 of 7 items passed, 2752 s
   PASS  macros       11 of 11 items passed, 3289 s
   PASS  exceptions   3 of 3 items passed, 3318 s
   PASS  constrained  19 of 19 items passed, 3319 s
   PASS  clocks       22 of 22 items passed, 3319 s
   PASS  sdc          22 of 22 items passed, 3320 s
   PASS  routing      5 of 5 items passed, 3533 s
   PASS  power        5 of 5 items passed, 3645 s
   PASS  ir           2 of 2 items passed, 4037 s
   PASS  gatesim      24 of 24 items passed, 4878 s
   PASS  drc          3 of 3 items passed, 5015 s
   PASS  mutants      2 of 2 items passed, 5301 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  global route: no gcell edge over the adjusted capacity
   PASS  router violations: 0
   PASS  unrouted signal nets: 0
   PASS pin sides
   PASS band utilization: A 61.0 %, B 67.1 %, middle 65.8 %, C 66.4 %, D 62.6 %
   PASS signal layers M1 to M7
   PASS scan chains: 16 chains of 583 to 1097 flops
   PASS insertion at slow: latest late arrival 312.8 ps at u_core_regs.gen_profile[1].length[73]$_SDFFE_PP0P_/CLK, limit 380 ps
   SIGNOFF PASS lancelet: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Path or place
   * - setup/func/SS
     - +14.3 ps
     - ``gen_lane[1].u_lane.u_sine_q.sine[15]`` to ``gen_lane[1].u_lane.u_scale_q.high_product[17]``
   * - hold/func/SS
     - +15.1 ps
     - ``u_core_regs.gen_profile[4].length[19]`` to a scan input of ``gen_profile[5].length[19]``
   * - hold/func/FF
     - +1.8 ps
     - ``scan_in[1]`` to a scan input of ``gen_lane[1].u_lane.arm_scale_q[8]``
   * - setup/shift/SS
     - +2,558 ps
     - ``u_bias.bias_word2_q[11]`` to the port ``bias_word2[11]``
   * - clk_core port registers from the mean (func, SS / FF)
     - 7.2 / 8.4 ps (at most 33.9)
     - 109 port registers
   * - clock slew at TT
     - 30.4 ps (at most 60)
     - 15,864 clock pins
   * - IR drop, VDD and VSS
     - 1.68% and 1.67% (at most 3)
     - 11.8 mV and 11.7 mV beside a clk_core buffer at (101.5, 56.4) um
   * - Power of the workload at TT
     - 119.2 mW, of which macros 70.8 mW
     - ``runs/power.rst``
   * - DRC
     - 0 markers judged
     - 258 rules on 76 of the die's 378 windows; 52,299 markers in 15 rules that stock blocks break too, not judged
   * - Routing
     - 0 violations, 0 of 96,858 signal nets open
     - 632,402 um of wire on M2 to M7
   * - Coverage
     - 100% of lines, 99.8% of branches
     - one branch not reached, ``rtl/lancelet_phase_gen.sv:478``, a mixing kind that four lanes never take
   * - Mutants
     - 28 of 30, and 19 of 20 in control
     - survivors 18, 24 and 102
   * - Goals
     - 5.9 GS/s per arm, die 36,302 um2
     - 4 samples a cycle at 677.966 ps; die limit 38,000 um2

The command's notes say what it left out. Paths that touch the SRAMs, their power and so the IR drop rest on the macros' typical-only views and are estimates. LVS traced the GDS's metal and vias to the cells' pins, because ASAP7 has no device LVS deck, and took the SRAMs as their LEF pins. The DRC deck ran on a sample of 76 windows. The equivalence of 878 of 48,722 compare points of the rtl check rests on 20,000 random cycles (the arcsine rounding), while the project's own proof of the routed netlist (``make equiv-final``, in CI) is complete. Mode ``shift`` was not searched for crossings.

The three surviving mutants were read against the RTL and none of them was proved. Mutant 18 drops the reset of the first stage of the monitor response FIFO's write-pointer synchronizer; that reset is the read side's clear or hold, which lasts for the whole link-reset handshake while the write pointer is cleared too, so the stage is loaded with the cleared pointer before the hold ends. Mutant 24 changes a comparison with a mixing kind that four lanes never take (the same branch that coverage does not reach). Mutant 102 loads the table write data in every cycle but the one where the original loads it; the command's data register is loaded as the command starts, one cycle before that cycle, and holds until the next command, which cannot start before the command's fifth stage (``active`` in ``rtl/lancelet_core_regs.sv``), so the sequencer samples the same word with the table request. No test can tell these apart from the design by this reading, and the sign-off command's own proof was undecided within its minute.

The project's checks of the same layout, run by ``make signoff`` after the command, all passed:

::

   PASS  setup/func/SS: worst slack 9.3 ps
   PASS  hold/func/SS: worst slack 15.7 ps
   PASS  hold/func/FF: worst slack 3.2 ps
   PASS  global route: no gcell edge over the adjusted capacity
   PASS  router violations: 0
   PASS  unrouted signal nets: 0
   PASS build/lancelet/pnr/results/7_detail_place.def: 0 rule(s) failed
   PASS tree: 0 rule(s) failed
   PASS schedule: 0 rule(s) failed
   PASS build/lancelet/pnr/reports/final_cells.csv: 0 rule(s) failed
   PASS  15864 scan flops in the netlist, 15864 on the chains of the report
   scan shift: PASS (16 chains, 1161 pattern bits each)
   routed: every output known after reset

The flow's own extraction reads setup 5 ps lower and hold at FF 1.4 ps higher than the command's. Hold at FF is the thinnest margin: +1.8 ps on a scan input's port path and +1.9 to +3.4 ps on the write data into lane 3's macros, on top of the 8 ps hold uncertainty.

Release bars
------------

``make signoff-release`` (``signoff run signoff/lancelet.toml --release``) ran from a clean clone of commit 57da3e0, which is the release commit fe97b27 with one commit of documents and the record above, beside the locked files, with the build folder of the run above copied in (its stamps matched, so nothing of the layout was rebuilt; the GDS merge and the views were rebuilt). A CI rehearsal shared the machine for its first 28 minutes. It took 83 minutes and 27 seconds, compares every figure with the record, and said:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 97 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  structure    6 of 6 items passed, 130 s
   PASS  placement    4 of 4 items passed, 141 s
   PASS  crossings    7 of 7 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  grid         7 of 7 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 709 s
   PASS  macros       11 of 11 items passed, 1340 s
   PASS  coverage     7 of 7 items passed, 1817 s
   PASS  rtl          7 of 7 items passed, 1856 s
   PASS  electrical   13 of 13 items passed, 2337 s
   PASS  parasitics   3 of 3 items passed, 2339 s
   PASS  slack        36 of 36 items passed, 2343 s
   PASS  corners      11 of 11 items passed, 2343 s
   PASS  power        5 of 5 items passed, 2494 s
   PASS  bench        17 of 17 items passed, 2663 s
   PASS  routing      5 of 5 items passed, 2875 s
   PASS  ir           2 of 2 items passed, 3181 s
   PASS  exceptions   3 of 3 items passed, 3337 s
   PASS  constrained  19 of 19 items passed, 3337 s
   PASS  clocks       22 of 22 items passed, 3338 s
   PASS  sdc          22 of 22 items passed, 3338 s
   PASS  gatesim      24 of 24 items passed, 4072 s
   PASS  drc          3 of 3 items passed, 4478 s
   PASS  mutants      2 of 2 items passed, 4701 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lancelet: 30 passed; not applicable: frozen, antenna, levels, faults
