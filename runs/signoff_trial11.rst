Sign-off of the eight-lane block, trial-11
==========================================

The sign-off command was run in full on the routed layout of trial-11 (``signoff run signoff/lancelet.toml --record -j 4``, with ``-D synthesis`` and ``-D layout`` pointing at a copy of that run's synthesized netlist, final DEF, GDS and netlist, so that the flow could go on meanwhile). The configuration was that of commit 9a65731, and the flow of commit b4ca390 rebuilds the same DEF byte for byte. It covers both modes, ``func`` and ``shift``, at SS, TT and FF with the extracted parasitics.

Two earlier full runs decided the changes before it. The run on trial-8 stopped at the netlist checks, because the macro clock buffers, clock gate copies and scan enable buffers had nets named like their cells (``Cannot add cell `\clkbuf_macro_0' because a signal with the same name was already created``). The run on trial-9 failed two checks and was stopped after 94 minutes to start this one:

::

   FAIL  crossings    7 of 8 items passed, 473 s
           fail other/rst_core_n: rst_core_n, rst_mon_n, rst_ring_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   12 of 13 items passed, 3391 s
           fail port_buffers: 39 ports meet logic with no buffer or pad between: mon_adc[0], mon_adc[10], mon_adc[11], mon_adc[1], mon_adc[2] and 34 more

The crossing check searches only the functional mode, so the shift-mode entry for the reset pins matched nothing and was removed. The flow now buffers every port before repair (trial-10), and the routed ECO keeps 5 ps of setup in hand (trial-11).

Results
-------

The command's report (run time about 2 hours 22 minutes on four slots):

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  design       14 of 14 items passed, 122 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 169 s
   PASS  bench        17 of 17 items passed, 236 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  crossings    7 of 7 items passed, 443 s
   PASS  grid         7 of 7 items passed, 499 s
   PASS  coverage     7 of 7 items passed, 505 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  lvs          7 of 7 items passed, 2078 s
   PASS  macros       11 of 11 items passed, 2562 s
   PASS  rtl          7 of 7 items passed, 2878 s
   PASS  electrical   13 of 13 items passed, 3608 s
   PASS  parasitics   3 of 3 items passed, 3612 s
   PASS  slack        36 of 36 items passed, 3621 s
   PASS  corners      11 of 11 items passed, 3622 s
   PASS  power        5 of 5 items passed, 3820 s
   PASS  ir           2 of 2 items passed, 4792 s
   PASS  exceptions   3 of 3 items passed, 5432 s
   PASS  constrained  19 of 19 items passed, 5434 s
   PASS  clocks       22 of 22 items passed, 5435 s
   PASS  sdc          22 of 22 items passed, 5435 s
   PASS  routing      5 of 5 items passed, 7486 s
   PASS  gatesim      24 of 24 items passed, 7560 s
   PASS  drc          3 of 3 items passed, 8291 s
   PASS  mutants      2 of 2 items passed, 8502 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_chirps_start_ns=81766 bench_chirps_end_ns=84942 bench_samples_per_cycle=8 synth_cells=1.4591e+05 die_area_um2=60054 core_area_um2=57831 cell_area_um2=23822 wire_length_um=1.0543e+06 power_mw=228.35 period_ns=0.67797 setup_slack_ns=0.011051 hold_slack_ns=0.001947 timed_endpoints=97814 exceptions=6 excepted_endpoints=796 max_delays_ns=8.178 sample_rate_gsps=11.8
   SIGNOFF PASS lancelet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks that apply pass, and the verdict is SIGNOFF PASS. The figures went to ``runs/signoff.csv`` (``--record``); the record check compares them on the next run. The N/A rows have nothing to judge here: no frozen start, no antenna rules in the kit, no listed views to rebuild, no hardened block and no planted fault.

Worst slack by mode and corner, from the slack check's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +11.1
     - +18.3
   * - func
     - TT
     - +155.2
     - +11.6
   * - func
     - FF
     - +194.9
     - +1.9
   * - shift
     - SS
     - +2,509.3
     - +18.3
   * - shift
     - TT
     - +2,626.0
     - +11.6
   * - shift
     - FF
     - +2,691.7
     - +1.9

The static drop at the workload's power is 1.78% on VDD and 1.81% on VSS, against 3%. Notes that the command printed, which mark what it estimated or left out:

::

   note: compared only with scan_en = 0
   note: not a full proof: 1761 of 71717 compare points rest on 20000 random cycles (gen_lane[0].u_lane.u_arcsine_i.rounded[0], ...)
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   note: one set of RC rules serves the slow and the fast corner
   note: the power of fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_mon_n, rst_ring_n
   note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list

Timing and drop figures that touch the SRAMs rest on their typical-only views and are estimates.
