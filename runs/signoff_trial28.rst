Sign-off of the four-lane block, trial-28
=========================================

This record is kept as the history of trial-28, which was signed off but not landed: the CI of that submission failed on a clean checkout without a build folder (``make units`` could not write its log), and trial-30 replaced the layout. ``runs/signoff.csv`` now holds the record of trial-30; the figures of trial-28 are those below.

``make signoff`` was run from a clean clone of commit 5ec2c80 on this machine, with an empty build folder. It synthesized the RTL, rebuilt the layout of trial-28 byte for byte (the same ``final.def`` as the development run), built the views, ran the sign-off command in full with ``--record`` on four slots, and then ran the project's checks of the same layout. The command covered both modes, ``func`` and ``shift``, at SS, TT and FF with extracted parasitics. It took 74 minutes and 36 seconds, views and checks included, while a CI rehearsal shared the machine for its first 20 minutes.

Results
-------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 77 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  crossings    7 of 7 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 547 s
   PASS  equiv        6 of 6 items passed, 948 s
   PASS  macros       11 of 11 items passed, 1286 s
   PASS  electrical   13 of 13 items passed, 1371 s
   PASS  parasitics   3 of 3 items passed, 1374 s
   PASS  slack        36 of 36 items passed, 1379 s
   PASS  corners      11 of 11 items passed, 1380 s
   PASS  rtl          7 of 7 items passed, 1555 s
   PASS  coverage     7 of 7 items passed, 1748 s
   PASS  routing      5 of 5 items passed, 2072 s
   PASS  exceptions   3 of 3 items passed, 2520 s
   PASS  constrained  19 of 19 items passed, 2520 s
   PASS  clocks       22 of 22 items passed, 2521 s
   PASS  sdc          22 of 22 items passed, 2521 s
   PASS  bench        17 of 17 items passed, 2784 s
   PASS  power        5 of 5 items passed, 2856 s
   PASS  ir           2 of 2 items passed, 3181 s
   PASS  gatesim      24 of 24 items passed, 3882 s
   PASS  drc          3 of 3 items passed, 4108 s
   PASS  mutants      2 of 2 items passed, 4305 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lancelet: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Path or place
   * - setup/func/SS
     - +12.8 ps
     - ``gen_lane[3].u_lane.u_sine_q.fraction_d[3]`` to ``interpolated[8]``
   * - hold/func/SS
     - +16.0 ps
     - ``gen_lane[3].u_lane.chirp_p0[28]`` to a scan input of the phase generator
   * - hold/func/FF
     - +5.2 ps
     - ``ring_in_data[3]`` to its port register
   * - setup/shift/SS
     - +2,619.7 ps
     - ``scan_in[11]`` into its chain
   * - output_setup/func/SS
     - +159.8 ps
     - ``mark_start``
   * - port_skew/func/SS/clk_core
     - 15.1 ps (at most 33.9)
     - 109 port registers
   * - clock slew at TT
     - 29.6 ps (at most 60)
     - 15,864 clock pins
   * - IR drop, VDD and VSS
     - 1.59% and 1.44% (at most 3)
     - 11.1 mV and 10.1 mV beside a clk_core buffer at (100.9, 230.9) um
   * - DRC
     - 0 markers judged
     - 258 rules on 76 of the die's 378 windows; 51,028 markers in 15 rules that stock blocks break too, not judged
   * - Coverage
     - 100% of lines, 99.8% of branches
     - one branch not reached, ``rtl/lancelet_phase_gen.sv:478``, a mixing kind that four lanes never take
   * - Mutants
     - 28 of 30, and 19 of 20 in control
     - survivors 18, 24 and 102
   * - Goals
     - 5.9 GS/s per arm, die 36,302 um2
     - 4 samples a cycle at 677.966 ps; die limit 38,000 um2

The command's notes say what it left out. Paths that touch the SRAMs, their power and so the IR drop rest on the macros' typical-only views and are estimates. LVS traced the GDS's metal and vias to the cells' pins, because ASAP7 has no device LVS deck, and took the SRAMs as their LEF pins. The DRC deck ran on a sample of 76 windows. The equivalence of 882 of 48,722 compare points of the rtl check rests on 20,000 random cycles (the arcsine rounding), while the project's own proof of the routed netlist (``make equiv-final``) is complete. Mode ``shift`` was not searched for crossings.

The project's checks of the same layout, run by ``make signoff`` after the command, all passed apart from the listed global-route overflow:

::

   PASS  setup/func/SS: worst slack 8.8 ps
   PASS  hold/func/SS: worst slack 16.7 ps
   PASS  hold/func/FF: worst slack 5.5 ps
   OPEN  global route: 1 gcell edges over the adjusted capacity, listed in signoff/pending
   PASS  router violations: 0
   PASS  unrouted signal nets: 0
   PASS build/lancelet/pnr/results/7_detail_place.def: 0 rule(s) failed
   PASS tree: 0 rule(s) failed
   PASS schedule: 0 rule(s) failed
   PASS build/lancelet/pnr/reports/final_cells.csv: 0 rule(s) failed
   scan shift: PASS (16 chains, 1162 pattern bits each)
   routed: every output known after reset

The flow's own extraction reads setup 4 ps and hold at FF 0.3 ps below the command's, so the flow's figures are the more careful ones. The full run of trial-26 was stopped after 37 minutes, with its 20 finished checks passing, when trial-28 replaced it.

Release bars
------------

``signoff run signoff/lancelet.toml --release`` ran on the same clone after the record was written, with a CI rehearsal of the final commit sharing the machine for its first 27 minutes, and took 84 minutes. It compares every figure with the record of the run above. It said:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  structure    6 of 6 items passed, 121 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 543 s
   PASS  lvs          7 of 7 items passed, 642 s
   PASS  electrical   13 of 13 items passed, 1070 s
   PASS  parasitics   3 of 3 items passed, 1075 s
   PASS  slack        36 of 36 items passed, 1081 s
   PASS  corners      11 of 11 items passed, 1081 s
   PASS  macros       11 of 11 items passed, 1340 s
   PASS  bench        17 of 17 items passed, 1513 s
   PASS  crossings    7 of 7 items passed, 2159 s
   PASS  rtl          7 of 7 items passed, 2233 s
   PASS  power        5 of 5 items passed, 2494 s
   PASS  coverage     7 of 7 items passed, 2643 s
   PASS  exceptions   3 of 3 items passed, 2668 s
   PASS  constrained  19 of 19 items passed, 2669 s
   PASS  clocks       22 of 22 items passed, 2669 s
   PASS  sdc          22 of 22 items passed, 2669 s
   PASS  routing      5 of 5 items passed, 2765 s
   PASS  ir           2 of 2 items passed, 3181 s
   PASS  gatesim      24 of 24 items passed, 4545 s
   PASS  drc          3 of 3 items passed, 4765 s
   PASS  mutants      2 of 2 items passed, 5038 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lancelet: 30 passed; not applicable: frozen, antenna, levels, faults
