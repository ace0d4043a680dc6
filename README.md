# Lancelet-DDS

Lancelet-DDS is the transmit waveform generator of a lidar transceiver: a multi-lane serrodyne chirp synthesizer with modulator bias control. Its lane count is its sizing parameter, and it is built with four lanes, each producing one I and one Q sample per 1.475 GHz core clock, so each arm of the optical IQ modulator gets 5.9 GS/s. A lane runs a quadratic-phase recursion, looks up cosine and sine in quarter-wave tables, scales and offsets the result and predistorts it through an arcsine table for the 10-bit DAC. A bias controller on the 400 MHz monitor clock holds the modulator at its operating point with three pilot dithers, and a byte-wide register ring at 200 MHz configures the block, loads its 16 table macros and reads back its 4 trace buffers. The block is one flat level on ASAP7.

![Routed layout of release 1.3, run eco3](runs/images/eco3_routed.png)

The picture shows the routed block of release 1.3, run eco3 (135.8 x 267.3 um, 0.5 um a pixel), with cell density as a heat map and the power mesh and signal wires left out: the four lane bands with one row of four table macros each (A and C at the north edge of their band, B and D at the south edge), the four trace macros in the middle band, the PLL keep-out on the east edge with the empty strip west of it, the clock nets, and the clock pins. It is the layout of release 1.0 (run trial-30) with the cells of the three ECOs added: 27, 107 and 2,381.

## Status

The block to ship is release 1.3: the routed layout of release 1.2 with a third functional ECO of 2,381 cells that keeps the interpolated quarter sine at 17 bits through the scale stage of both arms of every lane (finding R8-1 of the design review) and sets the ID's version to 0x04, and hand-off views whose flattened SDC carries every file that the functional mode is signed off with (R8-2) (`runs/eco3.rst`). Its sign-off configuration is `signoff/lancelet-eco3.toml`, with the locked limits, a frozen table on release 1.2's routed database before fill and its goals. `make signoff` from a clean clone of commit 5117525 rebuilt the layouts of releases 1.0, 1.1 and 1.2 byte for byte, applied the third ECO and gave **SIGNOFF PASS** (31 checks, nine planted faults among them) on its layout in both modes at SS, TT and FF, with the link proofs and the project's checks passing beside it; `make signoff-release` in the same clone then gave **SIGNOFF PASS** at the release bars (32 checks, the lock and the record's 19 figures among them, 72 minutes) (sign-off record of release 1.3, `runs/signoff.rst`, figures in `runs/signoff.csv`).

The RTL of commit 3b432c4 (release 1.0) stays frozen in `rtl/` and `tb/`. Release 1.1's RTL and bench are that source with the patch `eco/eco1/design.patch`, release 1.2's are release 1.1's with `eco/eco2/design.patch`, and release 1.3's are release 1.2's with `eco/eco3/design.patch`; make applies each to a copy.

| Target (specification) | Measured | Run |
|---|---|---|
| Per-arm sample rate, lanes times the core clock (5.9 GS/s at four lanes) | 4 samples per cycle, 5.9 GS/s at 677.966 ps | sign-off goals check, eco3 |
| Trigger to first DAC sample at most 20 cycles, marker on the same cycle | 20 cycles pin to pin, every profile and after each reset | bench `latency` |
| Intermediates kept at full width before a saturation | the interpolated sine and its sign take 17 bits; a table word that passes 32767 gives the formulas' codes on both arms, both signs and saturated, at 4, 8 and 10 lanes | bench `table`, lane bench, planted fault `release_1_2_sine` |
| Setup and hold in both modes at SS, TT and FF, 5% OCV, the specification's uncertainties | met everywhere: setup +16.3 ps at SS, hold +15.1 ps at SS and +1.6 ps at FF in `func`; `shift` met by over 2.5 ns (setup) with the same hold | sign-off slack check, eco3 |
| A reset of one domain of any width, at any spacing, keeps each link's word order; accesses accepted 16 ring cycles after a reset | neither half of either link clears while the other runs, proved with free clocks and resets; 47,300 bounce trials at the pins with no word out of order (release 1.2, whose link 1.3 keeps); word order checked in every bench run; the release 1.1 link refused by each | `make link-order`, `make link-bounce`, `make link-order-bench`, bench `reset_mon`, `reset_core`, `reset_ring` |
| The ECO moves no release cell and adds only what the patch needs | 0 cells moved, removed or resized; 2,381 added (bound 2,425), 3,624 nets rerouted (bound 5,065); ports, pins, outline and clock tree unchanged | sign-off frozen check and goals, eco3 |
| ECO netlist equal to the patched RTL's synthesis | proved register by register | `make eco3-equiv`, eco3 |
| Hand-off constraints of each mode as signed off | every command of the mode's SDC files in its flattened SDC, 66 in `func` | views check, eco3 |
| clk_core insertion at most 380 ps at SS | 313.2 ps latest arrival | `make eco3-checks`, eco3 |
| Skew 60 ps outside the schedule | registers within 26.8 ps at SS, port registers within 4.8 ps of the mean | `make eco3-checks`, eco3 |
| Scheduled offsets within 100 ps of the tree mean, each routed within 15 ps of its written value | every SRAM clock pin routed within 6.8 ps of its written offset at SS, within 15.8 ps of the mean at SS and FF | `make eco3-checks`, eco3 |
| Hold buffers under 7% of standard-cell area | 3.12% (5,756 buffers) | `make eco3-checks`, eco3 |
| SLVT at most 25% of instances | 7.58% of 98,577 | `make eco3-checks`, eco3 |
| Static IR drop 3% per rail | 1.71% at the workload's 120.2 mW at TT (SRAM power from Liberty, so an estimate) | sign-off ir check, eco3 |
| Die within 38,000 um2 (63% outline of the four-lane netlist) | 36,302 um2, outline of 1.0 | sign-off goals check |
| Signals on M1 to M7, no router violation, no global-route overflow | M2 to M7, 0 violations, 0 unrouted nets; the ECO routed incrementally | `make eco3-check-route`, eco3 |
| Spurs below -60 dBc in the bit-true model | **missed** for tones whose period is a whole number of samples of 2048 or more, at fields from 0.2 to about 0.26: -58.9 dBc worst at field 0.2 and -57.4 dBc at field 0.205. -60.7 dBc worst at field 0.2 on tones whose period is no whole number of samples, -86.1 dBc on a four-lane chirp | `make model` |
| Coverage of 90% of lines and branches | 100% of lines, 99.8% of branches of the 1.3 sources; mutants 29 of 30 and 18 of 20; nine planted faults, each refused by the bench | sign-off coverage, mutant and fault checks, eco3 |

`signoff/pending` lists three open items. Tones whose period is a whole number of samples of 2048 or more miss the -60 dBc spur bar at fields from 0.2 to about 0.26; the 10-bit code word sets the miss, since an exact arcsine rounded to 10 bits misses alike, and `make model` keeps eight such tones as expected failures. The proofs that each link's far end takes only pushed words, each once and in order (`make link-order`, tasks `monitor_order` and `core_order`), gave no verdict after three attempts with PDR; bounded searches found no counterexample within 87 and 92 steps, the property that neither half clears while the other runs is proved, and the bench checks word order in every run. Hold at FF has +1.6 ps of slack beyond the 8 ps hold uncertainty. Of the three surviving mutants, 102 is proved equal on the 1.2 sources, 18 stays undecided, and 97 is a fault of the core link's joint rule that the link proof refuses but the sign-off bench misses (`runs/eco2.rst`, Surviving mutants); mutant 21 of 1.2 is now set aside by the command's own rule.

The sign-off command's bench keeps to the block's pins: its design check refuses a bench that reads inside the design, and its mutant and netlist runs build the bench against flattened designs. So the word order of both links, which the checks read at the link FIFOs' ends, and the arm scale of each lane, which the scale stage reads at a sample's products and again at its correction, are checked in every run of the same bench by `make link-order-bench`, which runs in CI and in `make signoff`, and not inside the command's own runs.

## Release 1.3

Release 1.3 is commit 5117525, the commit from whose clean clone `make signoff` gave SIGNOFF PASS (84 minutes with the 1.0, 1.1 and 1.2 layouts, the ECO, the views, the link proofs and the project's checks) and `make signoff-release` then gave SIGNOFF PASS at the release bars (sign-off record of release 1.3, `runs/signoff.rst`). It is tagged `v1.3` where the repository keeps tags; where a copy carries no tags, the commit name stands. Later commits add the sign-off record and these figures and change no input of the layouts, views or checks.

What changed, as seen from outside (Lancelet-DDS plan, Number formats; integration notes, Release 1.3):

* A table word whose interpolated sine passes 32767 or -32768 is scaled and saturated as the plan's formulas say; release 1.2 wrapped it to 16 bits first. With the specified tables the DAC words are those of release 1.2.
* The `ID` register's version field reads 0x04 (0x0004044C).
* The flattened `lancelet_func.sdc` carries the bounds on the four link pointers that the mode is signed off with; those of releases 1.1 and 1.2 lack them.
* Nothing else at the pins: outline, pins, supplies, clock trees and the place and size of every 1.2 cell are unchanged, and the abstract LEF is byte for byte that of 1.2. The timing models and the routed SRAM clock schedule were rebuilt.

The ECO is a stage of its own on release 1.2's routed database before fill (`eco/eco3/eco.tcl`, `make eco3-route`). The gates that one arm gains are a module of their own, synthesized alone with the release's cells (`eco/eco3/arm_logic.sv`) and placed in each of the eight arms, with 64 new registers; a setup repair confined to the new cells follows, with every release cell locked. `make eco3-goals` derives the bounds before the run from the comparison of the two syntheses and the arm's netlist, and `make eco3-equiv` proves the result against the patched synthesis. The release 1.2 sine is a planted fault of the 1.3 configuration, with release 1.2's eight faults adapted (`tests/faults/eco3`).

Release 1.2 stays buildable: `make eco2` rebuilds its layout, `make check-releases` holds it, 1.1's and 1.0's to their released DEFs, `make signoff-1.2` and `make signoff-1.2-release` run its sign-off with `signoff/lancelet-eco2.toml`, and its views are kept in `views/1.2`.

## Release 1.2

Release 1.2 was shipped until release 1.3 and is kept buildable. It is commit 91ccdfd, the commit from whose clean clone `make signoff` gave SIGNOFF PASS (69 minutes with the 1.0 and 1.1 layouts, the ECO, the views, the link proofs and the project's checks) and `make signoff-release` then ran (sign-off record of release 1.2, `runs/signoff.rst`). It is tagged `v1.2` where the repository keeps tags; where a copy carries no tags, the commit name stands. Later commits add the sign-off record and these figures and change no input of the layouts, views or checks.

What changed, as seen from outside (Lancelet-DDS interface, Resets):

* A reset of one domain alone may be as short as one edge of its clock, and resets may follow one another at any spacing; the link reset completes after the last of them, and words queued on a link when it is reset are dropped, never taken late or twice.
* Resets of the ring domain and of the core or monitor domain that are held at the same time must stay held together for at least 24 ring cycles; power-up holds all three resets that long.
* Ring accesses to a domain are accepted from 16 ring cycles after its reset is released, as before, now for every pattern of resets (the worst case needs 14.5).
* The `ID` register's version field reads 0x03 (0x0004034C).
* Nothing else at the pins: outline, pins, supplies, clock trees and the place of every 1.1 cell are unchanged, and the abstract LEF is byte for byte that of 1.1. The timing models and the routed SRAM clock schedule were rebuilt.

The handshake (Lancelet-DDS plan, Crossings): a half changes its request only after it has read the echo of its last change, the acknowledge is the other half's request synchronized and registered with no reset, and a domain reset changes no level, so neither a clock ratio nor a pulse width is assumed. Only a reset of both domains held together sets a request outright, which gives every level a value at power-up. A review of the change, working reset sequences through the plan alone, found that the joint rule's text could be read to fire on short pulses that never overlapped, which the RTL avoids; the plan now says so, and its timing table was completed (R7-1 to R7-6 in the design review).

The ECO is a stage of its own on release 1.1's routed database before fill (`eco/eco2/eco.tcl`, `make eco2-route`), with the same machinery as the first: the patched copy's synthesis as the reference, the registers it adds from `make eco2-compare`, the bounds on cells added and nets rerouted derived before the run by `make eco2-goals`, and `make eco2-equiv` with its bad case. The link is proved by `make link-order` and checked at the pins by the bench replays, `make link-order-bench` and `make link-bounce` (`runs/link_reset.rst`). The release 1.1 handshake is a planted fault of the 1.2 configuration, with the seven faults of 1.1 adapted to the patched sources (`tests/faults/eco2`).

Release 1.1 stays buildable: `make eco1` rebuilds its layout, `make check-releases` holds it to its released DEF, `make signoff-1.1` and `make signoff-1.1-release` run its sign-off with `signoff/lancelet-eco1.toml`, and its views are kept in `views/1.1`.

## Release 1.1

Release 1.1 was shipped until release 1.2 and is kept buildable. It is commit ba6cdaf, the commit from whose clean clone `make signoff` gave SIGNOFF PASS on the ECO's layout (run eco1, 56 minutes with the 1.0 layout, the ECO, the views and the project's checks). It is tagged `v1.1` where the repository keeps tags; where a copy carries no tags, the commit name stands. Later commits add the sign-off record and these figures and change no input of the layouts, views or checks.

What changed, as seen from outside (Lancelet-DDS interface, Writes that meet an event):

* A `BIASi` write on either edge of its loop's update cancels that update, so the written word holds until the next window (R4-1).
* A `TRACE_CONTROL` write that keeps armed set lets a chirp start on its own edge start a capture (R4-2).
* The end of a capture sets done even under a `TRACE_CONTROL` write on the same edge, so a host polling `TRACE_STATUS` always sees a finished capture (R4-3).
* The `ID` register's version field reads 0x02 (0x0004024C).
* Nothing at the pins: outline, pins, supplies, clock trees and the place of every 1.0 cell are unchanged, and the abstract LEF is byte for byte that of 1.0. The timing models were rebuilt, with the functional ports' arcs within 0.14 ps of 1.0.

The plan's crossing section now states the fewest cycles between steps of each Gray link pointer (R4-4). Of the four pointers that the far ends launch, two step faster than a ring period when requests queue, one steps exactly once a ring period and one would pass, so release 1.1 is signed off with all four bounded by their launching period (`constraints/eco1/link_pointers.sdc`), and every bench run asserts the spacing.

The ECO is a stage of its own on the release's routed database before fill (`eco/eco1/eco.tcl`, `make eco1-route`). The patch (`eco/eco1/design.patch`) is applied to a copy of `rtl/`, `tb/` and `design.json`, and the copy's synthesis is the reference for equivalence. The release's synthesis and the patched one differ in 55 next-state functions and 3 new registers (`make eco1-compare`), and `eco/find_nets.py` finds the release nets that the change rewires by simulating the release netlist. The stage adds 27 cells and reroutes 58 nets, moves no release cell, and runs the release's fill and final steps after it. `make eco1-equiv` proves the ECO's netlist equal to the patched synthesis.

The bench was strengthened afterwards with the design unchanged, so the RTL hunks of the patch, the layouts (`final.def` sha256 15cbe115 and cdaa8fb9), the views and the constraints' commands are those of commit ba6cdaf. It gained trials that check the other loops' word steps under a BIASi write, the rearm after a finished capture, the stored against the written start-on-chirp bit, a capture whose loop buffers end after buffer 0, every collision again at a second phase of clk_mon and clk_ring, ring pushes at their fewest spacing of 9 ring cycles and core answers at 3, 4 and 6 core cycles, and both ignored flags of a trigger that is busy and for an invalid profile (`runs/eco1.rst`, The bench strengthened). Seven planted faults in `tests/faults/eco1`, each a `[[fault]]` of the sign-off configuration, passed the earlier bench and are refused by this one. `make signoff` and then `make signoff-release` ran on a clean clone of commit 89438b9 (sign-off record of release 1.1), as they had on commit e1895ac before the survivors' proof jobs and the link-reset checks were added; the commits after 89438b9 change labels and records, which neither run reads. The bench's last addition, the bounce sweeps of finding R5-6 (`make link-bounce`), is a target of its own and not a run of the sign-off bench: it passes on release 1.1, but its six sweeps take several minutes of simulation each.

Release 1.0 stays buildable: `make gds` rebuilds its layout byte for byte (`final.def` sha256 15cbe115), `make signoff-1.0` and `make signoff-1.0-release` run its sign-off with `signoff/lancelet.toml`, and its views are kept in `views/1.0`.

## Release 1.0

Release 1.0 is commit fe97b27, the commit from whose clean clone `make signoff` (now `make signoff-1.0`) gave SIGNOFF PASS on trial-30 (102 minutes, sign-off record of the four-lane block). It is tagged `v1.0` where the repository keeps tags; where a copy carries no tags, the commit name stands. It contains the four-lane RTL (frozen at 3b432c4), the testbench, unit benches and model, the constraints by mode, the layout flow with the per-band clk_core tree, the sign-off configuration with the locked limits, the committed hand-off views, now in `views/1.0` (abstract LEF, functional Liberty at SS, TT and FF, and the routed SRAM clock schedule), the integration notes and the run records. `make views` rebuilds every view, GDS, netlists and SPEF included, from a clean clone, and sign-off proves the committed ones equal to the rebuilt ones. Later commits add the sign-off record (`runs/signoff.csv`), the records of the two runs, and these figures; none of them changes an input of the layout, the views or the checks. An earlier candidate, trial-28 from commit 5ec2c80, passed sign-off too, but its CI failed on a clean checkout without a build folder, so it was never released; its record is kept in `runs/signoff_trial28.rst`.

The command's release bars (`signoff run signoff/lancelet.toml --release`, then `make signoff-release`, now `make signoff-1.0-release`) compare every figure with the record that `make signoff` wrote, so they run apart from it. They ran from a clean clone of commit 57da3e0 (the release commit with that record) beside the locked files and gave **SIGNOFF PASS** at the release bars: 30 checks pass, the lock and the record's 19 figures among them, in 83 minutes (sign-off record of the four-lane block).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. At full size it runs the reference model; the lane and core unit benches at 4, 8 and 10 lanes on the shipped sources; the sign-off command's lock, design, bench, coverage and mutant checks on release 1.0's sources and, with the nine planted faults of release 1.3, on release 1.3's patched ones; the testbench in the simulator and its bad link case; the four-state reset check on the RTL, the patched RTL and the synthesized netlist; synthesis and its equivalence proof; placement with the placed-timing and floorplan rule checks and the sign-off command's early checks on the placed DEF; the clock trees, routing, the routed repair, fill and the GDS of release 1.0; the routed-layout, clock, schedule, cell-share, scan shift and four-state reset checks; the equivalence proof of the routed netlist; the hand-off views with their check; the first ECO: the patched synthesis, the ECO stage with the release's fill and final steps and its routed-layout check, the check of the three earlier layouts against their released DEFs, the pointer-spacing case of the patched bench, the mutant survivors' proof jobs on their bad mutants (`make mutant-proofs-case`), and the bounce bench on the release 1.1 link (`make link-bounce-case`); the second ECO: the four-state reset check of its RTL, its goals, its stage on release 1.1's routed database with its routed-layout check, and the link-order search on the release 1.1 link, which must fail (`make link-order-case`); and the third ECO: the four-state reset check of its RTL, its goals, the synthesis of one arm's gates, its stage on release 1.2's routed database with its routed-layout check, the proof of its netlist with its bad case, and every bench run with the checkers inside the design (word order of both links, the arm scales' hold) with their bad cases (`make link-order-bench`, `make link-order-bench-case`, `make scale-hold-case`). The first and second ECOs' function checks on their patched sources (`make eco1-signoff-function`, `make eco2-signoff-function`) and their equivalence proofs (`make eco1-equiv eco1-equiv-case`, `make eco2-equiv eco2-equiv-case`) are targets of their own, to keep CI near 30 minutes. Each project check is also seen to refuse a bad input (the `-case` targets). CI fails on negative slack by the flow's extraction, a router violation, an unrouted net or a global-route overflow unless `signoff/pending` lists it. On a clean clone of commit 5117525 on this machine, with no build folder, an empty HOME and only PATH in the environment, `.ci/run` passed in 37 minutes while the sign-off run shared the cores.

The routed equivalence proof's bad case of release 1.0 (`make equiv-final-case`, a netlist copy with one flop's D inverted) is a target of its own and not part of CI; it was run once on trial-26 and refused the copy as expected. The third ECO's bad case (`make eco3-equiv-case`) takes seconds and runs in CI.

`make signoff` is not part of CI: it builds release 1.0's layout and the three ECOs, holds the 1.0, 1.1 and 1.2 DEFs to their released sha256 (`signoff/releases.sha256`), builds the third ECO's views, runs the sign-off command on release 1.3's layout in both modes and all corners beside the link proofs (`make link-order`), records `runs/signoff.csv`, and then runs the project's checks, the equivalence proof and the checks inside the design of every bench run on the same layout. It took 84 minutes on a clean clone of commit 5117525. `make signoff-release` runs the command again at the release bars against the record that `make signoff` wrote. Other targets are listed by `make help`: `make model`, `make units`, `make synth`, `make place`, `make route`, `make gds`, `make views`, the targets of each ECO (`make ecoN-synth`, `make ecoN-route`, `make ecoN`, `make ecoN-views`, `make ecoN-checks`, `make ecoN-equiv`, `make ecoN-compare`, `make ecoN-picture`, `make ecoN-bench-sim`, and `make eco2-goals`, `make eco3-goals` for N of 1 to 3), `make check-releases`, `make bench-sim`, `make mutant-proofs`, `make mutant-proofs-eco2`, `make link-order`, `make link-order-bench`, `make link-bounce`, `make check-reset`, `make check-scan-shift`. `make link-order` takes about half an hour, since each proof has a budget of 30 minutes, and `make link-bounce` about 11 minutes; neither runs in CI.

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), Verilator, OpenROAD, Yosys and KLayout, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`. build/ may be a link to a folder elsewhere; everything under it is rebuilt from the committed files.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan (specification, floorplan and clocking), the interface, the design review table and integration notes |
| `rtl/` | SystemVerilog of release 1.0, one module per file, top `lancelet` |
| `tb/` | The self-checking top-level testbench of release 1.0, twelve runs |
| `eco/` | The three ECOs: the patches of the RTL and bench for releases 1.1, 1.2 and 1.3, their layout scripts on the routed databases they start from, the goal counts of the second and third, the third's gates of one arm, and the net finder with its targets |
| `tests/` | Unit benches of the lane, core, ring and monitor units, the arm scales' checker (`tests/lane`), the bad inputs of the project's checks, the survivors' proof jobs (`tests/mutants`), the planted faults (`tests/faults`), and the link proofs, the order checkers and the bounce bench of finding R5-6 (`tests/link_reset`) |
| `model/` | The bit-true reference model, table generators, bias loop and spur test (`make model`) |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes and the flow, and release 1.1's link pointer bounds in `constraints/eco1/` |
| `flow/` | One layout script per stage, driven by `flow/stages.mk`, and the written clock schedule |
| `views/` | The committed hand-off views of release 1.3: abstract LEF, Liberty at SS, TT and FF, and the routed clock schedule; those of releases 1.2, 1.1 and 1.0 in `views/1.2`, `views/1.1` and `views/1.0` |
| `tools/` | Tool-specific make settings, synthesis script and notes |
| `scripts/` | The project's own checks: floorplan and scan rules, placed and routed timing, clocks and schedule, cell shares, views |
| `signoff/` | Sign-off configurations of releases 1.0 to 1.3, the locked limits, the released DEFs' sha256, and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
