# Lancelet-DDS

Lancelet-DDS is the transmit waveform generator of a lidar transceiver: a multi-lane serrodyne chirp synthesizer with modulator bias control. Its lane count is its sizing parameter, and it is built with four lanes, each producing one I and one Q sample per 1.475 GHz core clock, so each arm of the optical IQ modulator gets 5.9 GS/s. A lane runs a quadratic-phase recursion, looks up cosine and sine in quarter-wave tables, scales and offsets the result and predistorts it through an arcsine table for the 10-bit DAC. A bias controller on the 400 MHz monitor clock holds the modulator at its operating point with three pilot dithers, and a byte-wide register ring at 200 MHz configures the block, loads its 16 table macros and reads back its 4 trace buffers. The block is one flat level on ASAP7.

![Routed layout, run trial-28](runs/images/trial28_routed.png)

The picture shows the routed block of run trial-28 (135.8 x 267.3 um, 0.5 um a pixel) with cell density as a heat map and the power mesh and signal wires left out: the four lane bands with one row of four table macros each (A and C at the north edge of their band, B and D at the south edge), the four trace macros in the middle band, the PLL keep-out on the east edge, the clock nets, and the clock pins.

## Status

The four-lane block is routed at full size, with a GDS, as run trial-28. `make signoff` from a clean clone of commit 5ec2c80 rebuilt that layout byte for byte and gave **SIGNOFF PASS** in both modes at SS, TT and FF: all 29 checks that apply pass (sign-off record of the four-lane block, `runs/signoff.rst`, figures in `runs/signoff.csv`). The project's own checks of the same layout pass too: clock insertion and skew, the written SRAM clock schedule, SLVT and hold-buffer shares, utilization, the floorplan, band and scan rules, the scan shift through all 16 chains, the four-state reset check on the routed netlist, and the hand-off views. One item stays open in `signoff/pending`, listed below.

The RTL was frozen at commit 23f9dd2 for eight lanes. The change to four lanes reopened it for the reasons of the four-lane review: the phase generator, sequencer, ring identifier and model now take any lane count from 4 to 10, and the link-reset handshake is reset in its own domains. The RTL of commit 3b432c4 is frozen again, and from here an RTL change needs a reason from a report, a review or a failing test.

| Target (specification) | Measured | Run |
|---|---|---|
| Per-arm sample rate, lanes times the core clock (5.9 GS/s at four lanes) | 4 samples per cycle, 5.9 GS/s at 677.966 ps | sign-off goals check, trial-28 |
| Trigger to first DAC sample at most 20 cycles, marker on the same cycle | 20 cycles pin to pin, every profile and after each reset | bench `latency` |
| Setup and hold in both modes at SS, TT and FF, 5% OCV, the specification's uncertainties | met everywhere: setup +12.8 ps and hold +16.0 ps at SS, hold +5.2 ps at FF in `func`; `shift` met by over 2.4 ns (setup) with the same hold | sign-off slack check, trial-28 |
| clk_core insertion at most 380 ps at SS | 283.6 ps latest arrival | `make check-clock-tree`, trial-28 |
| Skew 60 ps outside the schedule | registers within 34.5 ps at SS, port registers within 10.5 ps of the mean | `make check-clock-tree`, trial-28 |
| Scheduled offsets within 100 ps of the tree mean, each routed within 15 ps of its written value | five pins written +15 ps; every SRAM clock pin routed within 8.9 ps of its written offset at SS, within 18.8 ps of the mean at SS and FF | `make check-clock-schedule`, trial-28 |
| Hold buffers under 7% of standard-cell area | 3.76% (6,676 buffers) | `make check-cells`, trial-28 |
| SLVT at most 25% of instances | 5.82% of 96,701 | `make check-cells`, trial-28 |
| Static IR drop 3% per rail | 1.59% VDD, 1.44% VSS at the workload's 118.8 mW at TT (SRAM power from Liberty, so an estimate) | sign-off ir check, trial-28 |
| Starting utilization 63% | 63.0% at the floorplan, 67.3% after routing | floorplan, `make check-cells`, trial-28 |
| Die within 38,000 um2 (63% outline of the four-lane netlist) | 36,302 um2 | sign-off goals check, trial-28 |
| Signals on M1 to M7, no router violation | M2 to M7, 0 violations, 0 unrouted nets | `make check-route`, trial-28 |
| Spurs below -60 dBc in the bit-true model | -60.7 dBc worst at field 0.2 (tones of 2048 samples or longer), -86.1 dBc on a four-lane chirp | `make model` |
| Coverage of 90% of lines and branches | 100% of lines, 99.8% of branches, three written exclusions; mutants 28 of 30 and 19 of 20 | sign-off coverage check |
| About 82,000 instances | 83,401 cells synthesized, 96,701 instances routed (fill and taps aside) | trial-28 |

Open items, each in `signoff/pending`:

- The first global route of trial-28 is clean, but the repair's incremental reroute, which detailed routing follows, leaves one gcell edge one track over the 15% adjusted capacity, with free tracks left, in the channel between the trace row and the keep-out. Detailed routing is clean. The floorplan changes that cleared the other overflows are in the run record of the four-lane layout.

## Release 1.0

Release 1.0 is commit 5ec2c80, the commit from whose clean clone `make signoff` gave SIGNOFF PASS on trial-28 (run above, 74 minutes). It is tagged `v1.0` in this repository, which kept no tags before; where a copy carries no tags, the commit name stands. It contains the four-lane RTL (frozen at 3b432c4), the testbench, unit benches and model, the constraints by mode, the layout flow, the sign-off configuration with the locked limits, the committed hand-off views in `views/` (abstract LEF, functional Liberty at SS, TT and FF, and the routed SRAM clock schedule), the integration notes and the run records. `make views` rebuilds every view, GDS, netlists and SPEF included, from a clean clone, and sign-off proves the committed ones equal to the rebuilt ones. Later commits add `make signoff-release`, remove a smoke bench that no target ran, and bring this README and the records up to the release run. None of them changes an input of the layout, the views or the checks.

The command's release bars (`signoff run signoff/lancelet.toml --release`, `make signoff-release`) compare every figure with the record that `make signoff` wrote, so they run apart from it. That run was made on the same clone once the record was written and gave **SIGNOFF PASS** at the release bars: 30 checks pass, the record's 19 figures among them, in 84 minutes (sign-off record of the four-lane block).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. At full size it runs the reference model; the lane and core unit benches at 4, 8 and 10 lanes; the sign-off command's lock, design, bench, coverage and mutant checks; the testbench in the simulator and its bad link case; the four-state reset check on the RTL and the synthesized netlist; synthesis and its equivalence proof; placement with the placed-timing and floorplan rule checks and the sign-off command's early checks on the placed DEF; the clock trees, routing, the routed ECO, fill and the GDS; the routed-layout, clock, schedule, cell-share, scan shift and four-state reset checks; the equivalence proof of the routed netlist; and the hand-off views with their check. Each project check is also seen to refuse a bad input (the `-case` targets). CI fails on negative slack by the flow's extraction, a router violation, an unrouted net or a global-route overflow unless `signoff/pending` lists it. On a clean clone of this machine with an empty HOME it took 25 to 27 minutes while a sign-off run shared the cores, and rebuilt the DEF of trial-28 byte for byte.

The routed equivalence proof's bad case (`make equiv-final-case`, a netlist copy with one flop's D inverted) took about ten minutes at eight lanes, so it is a target of its own and not part of CI. It was run once on trial-26 and refused the copy as expected (`dac_i_q[0]` inverted, NOT-EQUIVALENT, 3 minutes 21 seconds).

`make signoff` is not part of CI: it builds the views, runs the sign-off command on the routed layout in both modes and all corners, records `runs/signoff.csv`, and then runs the project's checks of the same layout. At four lanes it takes about 75 minutes, views and checks included. `make signoff-release` runs the command again at the release bars against the record that `make signoff` wrote. Other targets are listed by `make help`: `make model`, `make units`, `make synth`, `make place`, `make route`, `make gds`, `make views`, `make views-commit`, `make schedule-table`, `make measure`, `make picture-routed`, `make bench-sim`, `make check-reset`, `make check-scan-shift`.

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
