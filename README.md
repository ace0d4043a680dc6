# Lancelet-DDS

Lancelet-DDS is the transmit waveform generator of a lidar transceiver: an eight-lane serrodyne chirp synthesizer with modulator bias control. Each lane produces one I and one Q sample per 1.475 GHz core clock, so each arm of the optical IQ modulator gets 11.8 GS/s. A lane runs a quadratic-phase recursion, looks up cosine and sine in quarter-wave tables, scales and offsets the result and predistorts it through an arcsine table for the 10-bit DAC. A bias controller on the 400 MHz monitor clock holds the modulator at its operating point with three pilot dithers, and a byte-wide register ring at 200 MHz configures the block, loads its 32 table macros and reads back its 4 trace buffers. The block is one flat level on ASAP7.

![Routed layout, run trial-11](runs/images/trial11_routed.png)

The picture shows the routed block of run trial-11 (174 x 345 um, 0.5 um a pixel): four lane bands with one row of eight table macros each, the four trace macros in the middle band, the PLL keep-out on the east edge and the DAC pins along it.

## Status

RTL freeze: the RTL of commit 23f9dd2 is frozen. From here an RTL change needs a reason from a report, a review or a failing test.

The block is routed at full size, with a GDS, and has been through the sign-off command in full, in both modes at the slow, typical and fast corners (run trial-11, whose layout the flow of commit b4ca390 rebuilds byte for byte; sign-off configuration of commit 9a65731). The verdict is **SIGNOFF PASS**: all 28 checks that apply pass, with no sign-off item on the pending list (`runs/signoff.rst`, figures in `runs/signoff.csv`).

The flow meets timing on its own extraction: setup +6.8 ps at SS, hold +18.7 ps at SS and +4.0 ps at FF, with no router violation and no unrouted net. The project's own checks pass on trial-11: clock insertion and skew, the SRAM clock schedule, SLVT and hold-buffer shares, utilization, the floorplan and scan rules, the scan shift through all 16 chains and the hand-off views. The four-state reset check passes on the RTL and fails on the synthesized netlist, which `signoff/pending` lists with its cause.

| Target (specification) | Measured | Run |
|---|---|---|
| Per-arm sample rate at least 11.8 GS/s | 8 samples per cycle, 11.8 GS/s at 677.966 ps | sign-off goals check, trial-11 |
| Trigger to first DAC sample at most 20 cycles, marker on the same cycle | 20 cycles pin to pin, every profile and after each reset | bench `latency` |
| Setup and hold in both modes at SS, TT and FF, 5% OCV, the specification's uncertainties | met everywhere: setup +11.1 ps and hold +18.3 ps at SS, hold +1.9 ps at FF in `func`; `shift` met by over 2.5 ns (setup) with the same hold | sign-off slack check, trial-11 |
| clk_core insertion at most 380 ps at SS | 256.4 to 333.1 ps (early and late arrival) | `make check-clock-tree`, trial-11 |
| Registers within 60 ps of each other, port registers within 30 ps of the mean | 26.7 ps at SS, port registers within 8.4 ps | `make check-clock-tree`, trial-11 |
| SRAM clock pins within 15 ps of the written schedule at SS and FF | -0.7 to +14.7 ps at SS, -1.1 to +12.1 ps at FF (schedule: every pin at the tree mean) | `make check-clock-schedule`, trial-11 |
| Starting utilization 63% | 62.9% at the floorplan, 66.8% after routing | `make check-floorplan`, `make check-cells`, trial-11 |
| SLVT at most 25% of instances | 8.7% of 164,695 | `make check-cells`, trial-11 |
| Hold buffers under 7% of cell area | 2.67% (8,235 buffers) | `make check-cells`, trial-11 |
| Static IR drop 3% per rail | 1.78% VDD, 1.81% VSS at the workload's 228 mW (SRAM power from Liberty, so an estimate) | sign-off ir check, trial-11 |
| Signals on M1 to M7, no router violation | M2 to M7, 0 violations, 0 unrouted nets | `make check-route`, trial-11 |
| Spurs below -60 dBc in the bit-true model | -60.7 dBc worst at field 0.2 (tones of 2048 samples or longer) | `make model` |
| Coverage of 90% of lines and branches | 100% and 100%, three written exclusions | sign-off coverage check |
| About 82,000 instances | 145,950 cells synthesized, 164,695 instances routed (fill and taps aside) | trial-11 |

The size is 1.8 times the planned 82,000 instances. Eight lanes are kept, because the per-arm rate of 11.8 GS/s needs eight samples per 677.966 ps cycle.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. At full size it runs the reference model; the sign-off command's lock, design, bench, coverage and mutant checks; the testbench in the simulator; the four-state reset check on the RTL; synthesis and its equivalence proof; placement with the placed-timing and floorplan rule checks and the sign-off command's early checks on the placed DEF; the clock trees, routing, the routed ECO, fill and the GDS; the routed-layout, clock, schedule, cell-share and scan shift checks; the equivalence proof of the routed netlist; and the hand-off views. Each project check is also seen to refuse a bad input (the `-case` targets). CI fails on negative slack by the flow's extraction, a router violation or an unrouted net unless `signoff/pending` lists it. On a clean clone of this machine it took 28 minutes before the routed equivalence proof was added, and 48 minutes with it while a whole sign-off run shared the cores.

`make signoff` is not part of CI: the whole sign-off run takes about two and a half hours at this size. Other targets are listed by `make help`: `make model`, `make synth`, `make place`, `make route`, `make gds`, `make views`, `make measure`, `make picture-routed`, `make bench-sim`, `make check-reset`, `make check-scan-shift`.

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
| `flow/` | One layout script per stage, driven by `flow/stages.mk` |
| `tools/` | Tool-specific make settings, synthesis script and notes |
| `scripts/` | The project's own checks: floorplan and scan rules, placed and routed timing, clocks and schedule, cell shares, views |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | The table of runs and a record of each run that decided something |
