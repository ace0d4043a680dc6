Sign-off of release 1.3
=======================

The sign-off of release 1.3 ran from a clean clone of commit 5117525 beside the locked files, with an empty build folder inside the clone: ``make signoff``, then ``make signoff-release`` in the same clone. Commit 5117525 holds the ECO, the patched RTL and bench, the views and the records written before the run; the commits after it add this record, the figures of the README and ``runs/signoff.csv``, and change no input of the layouts, views or checks.

``make signoff`` synthesized the release RTL and rebuilt the layouts of releases 1.0, 1.1 and 1.2, held them to their released DEFs (``make check-releases``: ``build/lancelet/pnr/results/final.def: OK``, ``build/eco1/layout/results/final.def: OK``, ``build/eco2/layout/results/final.def: OK``), patched and synthesized the 1.3 copy, synthesized one arm's gates, ran the third ECO's stage with the release's fill and final steps (``final.def`` sha256 2e878dde, as in the ECO's development) and its views, and then ran the sign-off command on release 1.3's layout in both modes at SS, TT and FF, with ``make link-order`` beside it and the CI rehearsal sharing the cores for its first 37 minutes. It took 84 minutes and gave SIGNOFF PASS:

::

   PASS  lancelet: 203 ports on their edges in the LEF and GDS, with arcs in 6 models, 2 SDCs read on the netlist with SPEF, each with every command of its signed-off files, 341087 fill cells left out of the copies
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 96 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  design       14 of 14 items passed, 167 s
   PASS  grid         7 of 7 items passed, 246 s
   PASS  frozen       7 of 7 items passed, 359 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  crossings    8 of 8 items passed, 876 s
   PASS  parasitics   3 of 3 items passed, 943 s
   PASS  electrical   13 of 13 items passed, 943 s
   PASS  corners      11 of 11 items passed, 946 s
   PASS  slack        36 of 36 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 1463 s
   PASS  constrained  19 of 19 items passed, 1463 s
   PASS  clocks       22 of 22 items passed, 1464 s
   PASS  sdc          22 of 22 items passed, 1464 s
   PASS  macros       11 of 11 items passed, 1545 s
   PASS  bench        17 of 17 items passed, 1570 s
   PASS  power        5 of 5 items passed, 1872 s
   PASS  ir           2 of 2 items passed, 2071 s
   PASS  coverage     7 of 7 items passed, 2182 s
   PASS  routing      5 of 5 items passed, 2310 s
   PASS  rtl          7 of 7 items passed, 2616 s
   PASS  equiv        6 of 6 items passed, 2995 s
   PASS  drc          3 of 3 items passed, 3366 s
   PASS  gatesim      24 of 24 items passed, 3695 s
   PASS  mutants      2 of 2 items passed, 3870 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 378 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lancelet-eco3: 31 passed; not applicable: antenna, levels, record

The faults check caught all nine planted faults, the release 1.2 sine among them. Coverage is 100% of lines and 99.815% of branches, and the mutant check caught 29 of 30 (18 of 20 control), with the survivors 18, 97 and 102; mutant 21 of release 1.2 is set aside by the command's own rule. ``runs/signoff.csv`` holds the run's 17 figures: setup +16.3 ps at SS, hold +15.1 ps at SS and +1.6 ps at FF in ``func``, 120.2 mW on the workload, IR drop 1.71%, 2,381 cells added and 3,624 nets rerouted, 7 exceptions over 834 endpoints.

The link proofs ran beside it, on their own cores, with a budget of 30 minutes each, on the link of release 1.2, which release 1.3 keeps:

::

   PASS  monitor_halves (monitor link, neither half clears while the other runs): proved, 224 s
   PASS  core_halves (core link, neither half clears while the other runs): proved, 252 s
   OPEN  monitor_order (monitor link, words taken only if pushed, once and in order): undecided within 1800 s, listed in signoff/pending
   OPEN  core_order (core link, words taken only if pushed, once and in order): undecided within 1800 s, listed in signoff/pending
   PASS  release_1_1 (release 1.1 link, which must be refused): counterexample at step 66, trace build/link_order/release_1_1/engine_0/trace.vcd, 267 s
   PASS  joint_short (release 1.2 link with joint resets of any length, which must be refused): counterexample at step 69, trace build/link_order/joint_short/engine_0/trace.vcd, 280 s
   PASS  monitor_reach (traffic on both links after resets of both domains, which must be reached): counterexample at step 78, trace build/link_order/monitor_reach/engine_0/trace.vcd, 109 s

After the command, ``make eco3-checks eco3-equiv link-order-bench`` passed on the same layout: no router violation, unrouted net or global-route overflow, the clock, schedule and cell-share checks (insertion 313.2 ps, SLVT 7.58% of 98,577 instances, hold buffers 3.12%), the scan shift through all 16 chains (15,952 flops), the four-state reset check on the 1.3 RTL and the routed netlist, both equivalence jobs (``EQUIVALENT``, mode strict register by register, and mode replace), and the 12 bench runs with the order and scale checkers.

``make signoff-release`` then ran the command at the release bars in the same clone, against the record that ``make signoff`` wrote, in 72 minutes:

::

   PASS  faults       9 of 9 items passed, 384 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lancelet-eco3: 32 passed; not applicable: antenna, levels

Every other check passed as in the first run, with the same figures. The CI rehearsal (``.ci/run`` on a clean clone of commit 5117525, with no build folder, an empty HOME and only PATH) passed in 37 minutes while ``make signoff`` shared the cores.

Sign-off of release 1.2
=======================

The sign-off of release 1.2 ran from a clean clone of commit 91ccdfd beside the locked files, with an empty build folder linked under ``/var/cache``: ``make signoff``, then ``make signoff-release`` in the same clone. Commit 91ccdfd holds the ECO, the patched RTL and bench, the link proofs and the records written before the run; the commits after it add this record, the figures of the README and ``runs/signoff.csv``, and change no input of the layouts, views or checks.

``make signoff`` synthesized the release RTL and rebuilt the layouts of releases 1.0 and 1.1, held both to their released DEFs (``make check-releases``: ``build/lancelet/pnr/results/final.def: OK``, ``build/eco1/layout/results/final.def: OK``), patched and synthesized the 1.2 copy, ran the second ECO's stage with the release's fill and final steps (``final.def`` sha256 c34c68cb, as in the ECO's development) and its views, and then ran the sign-off command on release 1.2's layout in both modes at SS, TT and FF, with ``make link-order`` beside it. It took 69 minutes and gave SIGNOFF PASS:

::

   PASS  lancelet: 203 ports on their edges in the LEF and GDS, with arcs in 6 models, 2 SDCs read on the netlist with SPEF, 349569 fill cells left out of the copies
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  crossings    8 of 8 items passed, 268 s
   PASS  frozen       7 of 7 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  parasitics   3 of 3 items passed, 713 s
   PASS  electrical   13 of 13 items passed, 713 s
   PASS  slack        36 of 36 items passed, 716 s
   PASS  corners      11 of 11 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 1078 s
   PASS  exceptions   3 of 3 items passed, 1178 s
   PASS  constrained  19 of 19 items passed, 1179 s
   PASS  clocks       22 of 22 items passed, 1179 s
   PASS  sdc          22 of 22 items passed, 1179 s
   PASS  coverage     7 of 7 items passed, 1188 s
   PASS  power        5 of 5 items passed, 1506 s
   PASS  macros       11 of 11 items passed, 1593 s
   PASS  bench        17 of 17 items passed, 1618 s
   PASS  ir           2 of 2 items passed, 1813 s
   PASS  routing      5 of 5 items passed, 1858 s
   PASS  equiv        6 of 6 items passed, 3106 s
   PASS  gatesim      24 of 24 items passed, 3212 s
   PASS  drc          3 of 3 items passed, 3223 s
   PASS  mutants      2 of 2 items passed, 3385 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 264 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lancelet-eco2: 31 passed; not applicable: antenna, levels, record

The faults check caught all eight planted faults; the release 1.1 handshake is caught by the ``reset_mon`` replay, in which a write answered ok is lost (``BENCH FAIL monitor reset replay, lag 6, write at R + 3``). Coverage is 100% of lines and 99.815% of branches, and the mutant check caught 28 of 30 (18 of 20 control), with the survivors 18, 21, 97 and 102 of ``runs/eco2.rst``. ``runs/signoff.csv`` holds the run's 17 figures: setup +14.3 ps at SS, hold +15.1 ps at SS and +1.3 ps at FF in ``func``, 119.2 mW on the workload, IR drop 1.68%, 107 cells added and 182 nets rerouted, 7 exceptions over 834 endpoints.

The link proofs ran beside it, on their own cores, with a budget of 30 minutes each:

::

   PASS  monitor_halves (monitor link, neither half clears while the other runs): proved, 191 s
   PASS  core_halves (core link, neither half clears while the other runs): proved, 629 s
   OPEN  monitor_order (monitor link, words taken only if pushed, once and in order): undecided within 1800 s, listed in signoff/pending
   OPEN  core_order (core link, words taken only if pushed, once and in order): undecided within 1800 s, listed in signoff/pending
   PASS  release_1_1 (release 1.1 link, which must be refused): counterexample at step 66, trace build/link_order/release_1_1/engine_0/trace.vcd, 197 s
   PASS  joint_short (release 1.2 link with joint resets of any length, which must be refused): counterexample at step 69, trace build/link_order/joint_short/engine_0/trace.vcd, 219 s
   PASS  monitor_reach (traffic on both links after resets of both domains, which must be reached): counterexample at step 78, trace build/link_order/monitor_reach/engine_0/trace.vcd, 74 s

Then the project's checks on the same layout passed: no router violation or unrouted net and the flow's slack (+9.3 ps setup at SS, +15.7 and +3.2 ps hold at SS and FF), clk_core insertion 312.8 ps and register spread 26.7 ps at SS, the SRAM schedule within 6.7 ps of its written offsets, SLVT 6.93% of 96,196 instances, hold buffers 3.17%, utilization 67.2%, the scan shift through all 16 chains with 15,888 flops, and the four-state reset check on the patched RTL and the routed netlist. ``make eco2-equiv`` proved the routed netlist equal to the patched synthesis (mode strict, register by register) and its folded copy equal to the netlist (mode replace), and ``make link-order-bench`` passed all twelve bench runs with the word order of both links checked inside.

``make signoff-release`` ran next in the same clone, on the same build, and took 61 minutes, with a CI rehearsal sharing the machine for its first 26 minutes. It runs every check at the release bars, and compares the run's figures with ``runs/signoff.csv`` as ``make signoff`` wrote it, with nothing open:

::

   PASS  lancelet: 203 ports on their edges in the LEF and GDS, with arcs in 6 models, 2 SDCs read on the netlist with SPEF, 349569 fill cells left out of the copies
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  frozen       7 of 7 items passed, 211 s
   PASS  grid         7 of 7 items passed, 335 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  crossings    8 of 8 items passed, 460 s
   PASS  parasitics   3 of 3 items passed, 631 s
   PASS  electrical   13 of 13 items passed, 631 s
   PASS  slack        36 of 36 items passed, 634 s
   PASS  corners      11 of 11 items passed, 634 s
   PASS  exceptions   3 of 3 items passed, 1009 s
   PASS  constrained  19 of 19 items passed, 1010 s
   PASS  clocks       22 of 22 items passed, 1010 s
   PASS  sdc          22 of 22 items passed, 1010 s
   PASS  macros       11 of 11 items passed, 1050 s
   PASS  coverage     7 of 7 items passed, 1051 s
   PASS  bench        17 of 17 items passed, 1193 s
   PASS  power        5 of 5 items passed, 1530 s
   PASS  rtl          7 of 7 items passed, 1779 s
   PASS  routing      5 of 5 items passed, 2192 s
   PASS  ir           2 of 2 items passed, 2306 s
   PASS  equiv        6 of 6 items passed, 2876 s
   PASS  drc          3 of 3 items passed, 2897 s
   PASS  gatesim      24 of 24 items passed, 3157 s
   PASS  mutants      2 of 2 items passed, 3337 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 314 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lancelet-eco2: 32 passed; not applicable: antenna, levels


A CI rehearsal ran on another clean clone of commit 91ccdfd while the release run shared the cores: ``.ci/run`` with no build folder, an empty HOME and only PATH in the environment passed in 26 minutes.

Sign-off of release 1.1
-----------------------

The last sign-off of release 1.1 ran from a clean clone of commit 89438b9 beside the locked files, with an empty build folder linked under ``/var/cache``: ``make signoff``, then ``make signoff-release`` in the same clone. Commit 89438b9 adds, after the runs of commit e1895ac recorded below, the survivors' proof jobs, CI's proof case, the link-reset search and bounce bench of finding R5-6 and their make targets; none of them is read by the sign-off command, and the design, the bench, the constraints and the layouts are those of commit e1895ac. A run of commit ab963af earlier the same night gave the same result (SIGNOFF PASS, 31 checks, 66 minutes) and is not recorded further.

``make signoff`` synthesized the release RTL and rebuilt the layout of trial-30 byte for byte (``final.def`` sha256 15cbe115), patched and synthesized the copy, ran the ECO stage and the release's fill and final steps (``final.def`` sha256 cdaa8fb9), built the views, ran the sign-off command in full with ``--record`` and then the project's checks and the equivalence proofs. It took 61 minutes, while the link-reset runs shared the machine. The command wrote the same 17 figures to ``runs/signoff.csv``, so the file did not change.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  design       14 of 14 items passed, 174 s
   PASS  frozen       7 of 7 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  grid         7 of 7 items passed, 338 s
   PASS  parasitics   3 of 3 items passed, 557 s
   PASS  electrical   13 of 13 items passed, 557 s
   PASS  slack        36 of 36 items passed, 560 s
   PASS  corners      11 of 11 items passed, 560 s
   PASS  crossings    7 of 7 items passed, 599 s
   PASS  macros       11 of 11 items passed, 804 s
   PASS  coverage     7 of 7 items passed, 854 s
   PASS  bench        17 of 17 items passed, 892 s
   PASS  exceptions   3 of 3 items passed, 985 s
   PASS  constrained  19 of 19 items passed, 985 s
   PASS  clocks       22 of 22 items passed, 985 s
   PASS  sdc          22 of 22 items passed, 985 s
   PASS  rtl          7 of 7 items passed, 1036 s
   PASS  power        5 of 5 items passed, 1388 s
   PASS  routing      5 of 5 items passed, 1485 s
   PASS  ir           2 of 2 items passed, 1610 s
   PASS  drc          3 of 3 items passed, 2376 s
   PASS  gatesim      24 of 24 items passed, 2871 s
   PASS  mutants      2 of 2 items passed, 3009 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 257 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lancelet-eco1: 31 passed; not applicable: antenna, levels, record

The faults check caught all seven planted faults with the same first lines as the run of commit e1895ac below, coverage is 100% of lines and 99.811% of branches (529 of 530), and the mutant check caught 28 of 30 (19 of 20 control), with the same three survivors, 18, 24 and 102. Survivor 18 stays alive: it is neither proved equal nor killed (``runs/link_reset.rst``). The project's checks after the command passed: setup at SS +9.3 ps, hold at SS +15.7 ps and at FF +3.2 ps by the flow's extraction, no router violation or unrouted net, no global-route overflow, the clock tree and schedule rules, 15,867 scan flops on the 16 chains and the scan shift through all of them, the four-state reset check, and both equivalence proofs (EQUIVALENT, exit 0, mode strict register by register and mode replace).

``make signoff-release`` ran next in the same clone, on the same build, and took 56 minutes, with nothing else on the machine but the end of the link-reset proof and a CI rehearsal for their first 25 minutes. It runs every check at the release bars, where nothing may be open and the figures are compared with ``runs/signoff.csv``:

::

   PASS  lancelet: 203 ports on their edges in the LEF and GDS, with arcs in 6 models, 2 SDCs read on the netlist with SPEF, 350123 fill cells left out of the copies
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 176 s
   PASS  frozen       7 of 7 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  crossings    7 of 7 items passed, 333 s
   PASS  lvs          7 of 7 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 549 s
   PASS  electrical   13 of 13 items passed, 549 s
   PASS  slack        36 of 36 items passed, 553 s
   PASS  corners      11 of 11 items passed, 553 s
   PASS  macros       11 of 11 items passed, 702 s
   PASS  bench        17 of 17 items passed, 967 s
   PASS  coverage     7 of 7 items passed, 978 s
   PASS  exceptions   3 of 3 items passed, 1010 s
   PASS  constrained  19 of 19 items passed, 1010 s
   PASS  clocks       22 of 22 items passed, 1010 s
   PASS  sdc          22 of 22 items passed, 1010 s
   PASS  routing      5 of 5 items passed, 1028 s
   PASS  rtl          7 of 7 items passed, 1096 s
   PASS  power        5 of 5 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2559 s
   PASS  gatesim      24 of 24 items passed, 2856 s
   PASS  mutants      2 of 2 items passed, 3011 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 305 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lancelet-eco1: 32 passed; not applicable: antenna, levels

Runs of commit e1895ac
----------------------

The bench of release 1.1 was strengthened after its first sign-off (``runs/eco1.rst``, The bench strengthened), with the design unchanged. ``make signoff`` was then run again from a clean clone of commit e1895ac beside the locked files, with an empty build folder linked under ``/var/cache``, followed by ``make signoff-release`` in the same clone. Both gave SIGNOFF PASS. ``make signoff`` synthesized the release RTL and rebuilt the layout of trial-30 byte for byte (``final.def`` sha256 15cbe115), patched and synthesized the copy, ran the ECO stage and the release's fill and final steps (``final.def`` sha256 cdaa8fb9, as before), built the views, ran the sign-off command in full with ``--record`` under ``signoff/lancelet-eco1.toml``, and then the project's checks and the equivalence proof. It took 62 minutes and 49 seconds, while the mutant proofs and other jobs shared the machine. The command wrote the same 17 figures to ``runs/signoff.csv`` as the first run, so the file did not change.

Results of commit e1895ac
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 177 s
   PASS  frozen       7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  grid         7 of 7 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  crossings    7 of 7 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 628 s
   PASS  electrical   13 of 13 items passed, 628 s
   PASS  slack        36 of 36 items passed, 631 s
   PASS  corners      11 of 11 items passed, 631 s
   PASS  exceptions   3 of 3 items passed, 897 s
   PASS  constrained  19 of 19 items passed, 897 s
   PASS  clocks       22 of 22 items passed, 897 s
   PASS  sdc          22 of 22 items passed, 898 s
   PASS  macros       11 of 11 items passed, 958 s
   PASS  rtl          7 of 7 items passed, 963 s
   PASS  bench        17 of 17 items passed, 1116 s
   PASS  routing      5 of 5 items passed, 1154 s
   PASS  coverage     7 of 7 items passed, 1260 s
   PASS  power        5 of 5 items passed, 1563 s
   PASS  ir           2 of 2 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 2386 s
   PASS  gatesim      24 of 24 items passed, 2966 s
   PASS  mutants      2 of 2 items passed, 3106 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 268 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lancelet-eco1: 31 passed; not applicable: antenna, levels, record

The layouts are those of the first run, so every layout figure is as in the table below. What moved is the bench: the faults check now plants seven faults, and the bench refuses each.

::

   faults  shared_cancel           | caught by bench:run/test=bias: BENCH FAIL bias: R5-1 BIAS1 write 0x4100 on the first edge 52904 of the update: loop 0, which is on, shows bias_word0 0xb5c8 ...
   faults  chirp_keeps_done        | caught by bench:run/test=trace: BENCH FAIL trace: R5-2 TRACE_CONTROL 0x5 write over 0x5 with done set at clk_mon edge 27080 ...
   faults  start_reads_written_bit | caught by bench:run/test=trace: BENCH FAIL trace: R5-3 TRACE_CONTROL 0x5 write over 0x1 at clk_mon edge 30066 ...
   faults  end_on_buffer0          | caught by bench:run/test=trace: BENCH FAIL trace: R4-3 TRACE_CONTROL 0x0 write 0 from (on the edge of) the last write of buffers 1 to 3 ...
   faults  ring_push_interval      | caught by bench:run/test=split: %Error: lancelet_async_fifo.sv:131: Assertion failed in lancelet_tb.dut.u_link_core.u_req_fifo.gen_wr_spacing[9].wr_spacing
   faults  core_push_interval      | caught by bench:run/test=table: %Error: lancelet_async_fifo.sv:131: Assertion failed in lancelet_tb.dut.u_link_core.u_rsp_fifo.gen_wr_spacing[3].wr_spacing
   faults  busy_hides_invalid      | caught by bench:run/test=table: BENCH FAIL bench: a read behind a refused table write missed a trigger at core edge 4 after the restart
   coverage lines                  | 100 % (at least 90), 1390 of 1390 covered
   coverage branches               | 99.811 % (at least 90), 529 of 530 covered; not lancelet_phase_gen.sv:478 (cond_then)
   mutants all                     | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
   mutants control                 | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The mutants drawn are those of the first run, and the same three survive: 18, 24 and 102. The project's own proofs (``make mutant-proofs``, ``runs/eco1.rst``, Surviving mutants) show 24 and 102 equal to the design from reset and 18 different at the monitor link's outputs, through a trace that needs two short monitor resets and a monitor clock slightly faster than twice the ring clock. No bench run drives that, so survivor 18 stays alive, and the trace is an open finding against the design (R5-6). The gate-level check took 2,966 s from the start of the run, against 2,588 s in the first run, for the longer trace run.

The project's checks after the command passed as before: the flow's setup at SS +9.3 ps, hold at SS +15.7 ps and at FF +3.2 ps, no router violation or unrouted net, no global-route overflow, the clock tree and schedule rules, 15,867 scan flops on the chains and the scan shift through all 16, the four-state reset checks, and both equivalence proofs (EQUIVALENT, exit 0, mode strict register by register and mode replace).

Release bars of commit e1895ac
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-release`` ran next in the same clone, on the same build, and took 56 minutes and 58 seconds, while a CI rehearsal shared the machine for 22 of them. It runs every check at the release bars, where nothing may be open and the figures are compared with ``runs/signoff.csv``:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 201 s
   PASS  slack        36 of 36 items passed, 769 s
   PASS  coverage     7 of 7 items passed, 1678 s
   PASS  bench        17 of 17 items passed, 1678 s
   PASS  gatesim      24 of 24 items passed, 2892 s
   PASS  drc          3 of 3 items passed, 2932 s
   PASS  mutants      2 of 2 items passed, 3085 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 272 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lancelet-eco1: 32 passed; not applicable: antenna, levels

   lock files       | 0 of 1 locked files are missing or changed
   mutants all      | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
   mutants control  | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   coverage lines   | 100 % (at least 90), 1390 of 1390 covered

The lines above are an excerpt. The other 20 checks passed as in ``make signoff``, and every figure of the record lay within its bound.

First sign-off of release 1.1 (commit ba6cdaf)
----------------------------------------------
``make signoff`` was run from a clean clone of commit ba6cdaf beside the locked files, with an empty build folder linked under ``/var/cache``. It synthesized the release RTL and rebuilt the layout of trial-30 byte for byte (``final.def`` sha256 15cbe115), applied the patch to a copy of the sources and synthesized it, found the ECO's nets, ran the ECO stage and the release's fill and final steps (``final.def`` sha256 cdaa8fb9, the same as in the development run and both CI rehearsals), built the ECO's views, ran the sign-off command in full with ``--record`` on four slots under ``signoff/lancelet-eco1.toml``, and then ran the project's checks and the equivalence proof of the same layout. It took 56 minutes and 30 seconds, while a CI rehearsal shared the machine for its first 19 minutes. The command covered both modes at SS, TT and FF with extracted parasitics, and compared the lock.

Results of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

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
   * - output_setup/shift/SS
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
