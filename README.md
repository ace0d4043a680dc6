# Lancelet-DDS

Lancelet-DDS is the transmit waveform generator of a lidar transceiver: a multi-lane serrodyne chirp synthesizer with modulator bias control. Its lane count is its sizing parameter, and it is built with four lanes, each producing one I and one Q sample per 1.475 GHz core clock, so each arm of the optical IQ modulator gets 5.9 GS/s. A lane runs a quadratic-phase recursion, looks up cosine and sine in quarter-wave tables, scales and offsets the result and predistorts it through an arcsine table for the 10-bit DAC. A bias controller on the 400 MHz monitor clock holds the modulator at its operating point with three pilot dithers, and a byte-wide register ring at 200 MHz configures the block, loads its 16 table macros and reads back its 4 trace buffers. The block is one flat level on ASAP7.

![Routed layout, run trial-30](runs/images/trial30_routed.png)

The picture shows the routed block of run trial-30 (135.8 x 267.3 um, 0.5 um a pixel) with cell density as a heat map and the power mesh and signal wires left out: the four lane bands with one row of four table macros each (A and C at the north edge of their band, B and D at the south edge), the four trace macros in the middle band, the PLL keep-out on the east edge with the empty strip west of it, the clock nets, and the clock pins.

## Status

The four-lane block is routed at full size, with a GDS, as run trial-30. Its clk_core tree is the plan's: a trunk from the east-edge root to a spine, and one branch per band. Its global routes leave no gcell edge over the adjusted capacity, so `signoff/pending` holds no open item. The project's own checks of trial-30 pass: clock insertion and skew, the written SRAM clock schedule, SLVT and hold-buffer shares, utilization, the floorplan, band and scan rules, the scan shift through all 16 chains, the routed-layout check and the hand-off views. `make signoff` from a clean clone of commit fe97b27 rebuilt that layout byte for byte and gave **SIGNOFF PASS** in both modes at SS, TT and FF: all 28 checks that apply pass (sign-off record of the four-lane block, `runs/signoff.rst`, figures in `runs/signoff.csv`), and so do the project's checks that it runs after the command.

The RTL was frozen at commit 23f9dd2 for eight lanes. The change to four lanes reopened it for the reasons of the four-lane review: the phase generator, sequencer, ring identifier and model now take any lane count from 4 to 10, and the link-reset handshake is reset in its own domains. The RTL of commit 3b432c4 is frozen again, and from here an RTL change needs a reason from a report, a review or a failing test.

| Target (specification) | Measured | Run |
|---|---|---|
| Per-arm sample rate, lanes times the core clock (5.9 GS/s at four lanes) | 4 samples per cycle, 5.9 GS/s at 677.966 ps | sign-off goals check, trial-30 |
| Trigger to first DAC sample at most 20 cycles, marker on the same cycle | 20 cycles pin to pin, every profile and after each reset | bench `latency` |
| Setup and hold in both modes at SS, TT and FF, 5% OCV, the specification's uncertainties | met everywhere: setup +14.3 ps at SS, hold +15.1 ps at SS and +1.8 ps at FF in `func`; `shift` met by over 2.5 ns (setup) with the same hold | sign-off slack check, trial-30 |
| clk_core insertion at most 380 ps at SS | 312.8 ps latest arrival | `make check-clock-tree`, trial-30 |
| Skew 60 ps outside the schedule | registers within 26.7 ps at SS, port registers within 4.8 ps of the mean | `make check-clock-tree`, trial-30 |
| Scheduled offsets within 100 ps of the tree mean, each routed within 15 ps of its written value | five pins written +15 ps; every SRAM clock pin routed within 6.6 ps of its written offset at SS, within 16.0 ps of the mean at SS and FF | `make check-clock-schedule`, trial-30 |
| Hold buffers under 7% of standard-cell area | 3.18% (5,756 buffers) | `make check-cells`, trial-30 |
| SLVT at most 25% of instances | 6.94% of 96,062 | `make check-cells`, trial-30 |
| Static IR drop 3% per rail | 1.68% VDD, 1.67% VSS at the workload's 119.2 mW at TT (SRAM power from Liberty, so an estimate) | sign-off ir check, trial-30 |
| Starting utilization 63% | 63.0% at the floorplan, 67.2% after routing | floorplan, `make check-cells`, trial-30 |
| Die within 38,000 um2 (63% outline of the four-lane netlist) | 36,302 um2 | sign-off goals check, trial-30 |
| Signals on M1 to M7, no router violation, no global-route overflow | M2 to M7, 0 violations, 0 unrouted nets, no gcell edge over the adjusted capacity | `make check-route`, trial-30 |
| Spurs below -60 dBc in the bit-true model | -60.7 dBc worst at field 0.2 (tones of 2048 samples or longer), -86.1 dBc on a four-lane chirp | `make model` |
| Coverage of 90% of lines and branches | 100% of lines, 99.8% of branches, three written exclusions; mutants 28 of 30 and 19 of 20 | sign-off coverage and mutant checks, trial-30 |
| About 82,000 instances | 83,401 cells synthesized, 96,062 instances routed (fill and taps aside) | trial-30 |

No item is open in `signoff/pending`. Hold at FF has 1.8 ps of slack beyond the 8 ps hold uncertainty, on a scan input's port path and on the write data into the lane 3 macros. Three mutants survive (28 of 30 and 19 of 20 caught, above the bars); each was read against the RTL as changing no output, and none was proved (sign-off record).

## Release 1.0

Release 1.0 is commit fe97b27, the commit from whose clean clone `make signoff` gave SIGNOFF PASS on trial-30 (run above, 102 minutes). It is tagged `v1.0` in this repository; where a copy carries no tags, the commit name stands. It contains the four-lane RTL (frozen at 3b432c4), the testbench, unit benches and model, the constraints by mode, the layout flow with the per-band clk_core tree, the sign-off configuration with the locked limits, the committed hand-off views in `views/` (abstract LEF, functional Liberty at SS, TT and FF, and the routed SRAM clock schedule), the integration notes and the run records. `make views` rebuilds every view, GDS, netlists and SPEF included, from a clean clone, and sign-off proves the committed ones equal to the rebuilt ones. Later commits add the sign-off record (`runs/signoff.csv`), the records of the two runs, and these figures; none of them changes an input of the layout, the views or the checks. An earlier candidate, trial-28 from commit 5ec2c80, passed sign-off too, but its CI failed on a clean checkout without a build folder, so it was never released; its record is kept in `runs/signoff_trial28.rst`.

The command's release bars (`signoff run signoff/lancelet.toml --release`, `make signoff-release`) compare every figure with the record that `make signoff` wrote, so they run apart from it. They ran from a clean clone of commit 57da3e0 (the release commit with that record) beside the locked files and gave **SIGNOFF PASS** at the release bars: 30 checks pass, the lock and the record's 19 figures among them, in 83 minutes (sign-off record of the four-lane block).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. At full size it runs the reference model; the lane and core unit benches at 4, 8 and 10 lanes; the sign-off command's lock, design, bench, coverage and mutant checks; the testbench in the simulator and its bad link case; the four-state reset check on the RTL and the synthesized netlist; synthesis and its equivalence proof; placement with the placed-timing and floorplan rule checks and the sign-off command's early checks on the placed DEF; the clock trees, routing, the routed ECO, fill and the GDS; the routed-layout, clock, schedule, cell-share, scan shift and four-state reset checks; the equivalence proof of the routed netlist; and the hand-off views with their check. Each project check is also seen to refuse a bad input (the `-case` targets). CI fails on negative slack by the flow's extraction, a router violation, an unrouted net or a global-route overflow unless `signoff/pending` lists it. On a clean clone of this machine with no build folder, run with an empty HOME and only PATH in the environment, it took 28 to 30 minutes (29.5 on the final commit, alone on the machine; 28 and 30 while sign-off runs shared the cores), and rebuilt the DEF of trial-30 byte for byte each time. The CI of an earlier submission failed at once, because the rehearsals then had a build folder that a clean checkout lacks; make now creates it.

The routed equivalence proof's bad case (`make equiv-final-case`, a netlist copy with one flop's D inverted) took about ten minutes at eight lanes, so it is a target of its own and not part of CI. It was run once on trial-26 and refused the copy as expected (`dac_i_q[0]` inverted, NOT-EQUIVALENT, 3 minutes 21 seconds).

`make signoff` is not part of CI: it builds the views, runs the sign-off command on the routed layout in both modes and all corners, records `runs/signoff.csv`, and then runs the project's checks of the same layout. At four lanes it takes 75 to 102 minutes, views and checks included, the longer while other runs share the cores. `make signoff-release` runs the command again at the release bars against the record that `make signoff` wrote. Other targets are listed by `make help`: `make model`, `make units`, `make synth`, `make place`, `make route`, `make gds`, `make views`, `make views-commit`, `make schedule-table`, `make measure`, `make picture-routed`, `make bench-sim`, `make check-reset`, `make check-scan-shift`.

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), Verilator, OpenROAD, Yosys and KLayout, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`. build/ may be a link to a folder elsewhere; everything under it is rebuilt from the committed files.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan (specification, floorplan and clocking), the interface, the design review table and integration notes |
| `rtl/` | SystemVerilog, one module per file, top `lancelet` |
| `tb/` | The self-checking top-level testbench, twelve runs |
| `tests/` | Unit benches of the lane, core, ring and monitor units, and the bad inputs of the project's checks |
| `model/` | The bit-true reference model, table generators, bias loop and spur test (`make model`) |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes and the flow |
| `flow/` | One layout script per stage, driven by `flow/stages.mk`, and the written clock schedule |
| `views/` | The committed hand-off views: abstract LEF, Liberty at SS, TT and FF, and the routed clock schedule |
| `tools/` | Tool-specific make settings, synthesis script and notes |
| `scripts/` | The project's own checks: floorplan and scan rules, placed and routed timing, clocks and schedule, cell shares, views |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | The table of runs and a record of each run that decided something |
