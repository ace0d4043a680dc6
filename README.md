# Lancelet-DDS

Lancelet-DDS is the transmit waveform generator of a lidar transceiver: an eight-lane serrodyne chirp synthesizer with modulator bias control. Each lane produces one I and one Q sample per 1.475 GHz core clock, so each arm of the optical IQ modulator gets 11.8 GS/s. A lane runs a quadratic-phase recursion, looks up cosine and sine in quarter-wave tables, scales and offsets the result and predistorts it through an arcsine table for the 10-bit DAC. A bias controller on the 400 MHz monitor clock holds the modulator at its operating point with three pilot dithers, and a byte-wide register ring at 200 MHz configures the block, loads its 32 table macros and reads back its 4 trace buffers. The block is one flat level on ASAP7.

![Placed layout, run trial-4](runs/images/trial_placed_floorplan.png)

The picture shows the placed block of run trial-4 (174 x 345 um): four lane bands with one row of eight table macros each, the four trace macros in the middle band, the PLL keep-out on the east edge and the DAC pins along it. The full-resolution picture with the cells is `runs/images/trial_placed.png`.

## Status

The design is not signed off. The RTL, testbench, reference model, constraints and flow are in place at full size. CI runs the flow through placement. The flow also builds the clock trees, routes and writes the GDS (`make gds`), and its first routed layout (run trial-5) misses setup by 96.7 ps, mostly on scan_en at functional speed (see `runs/trial_route.rst`). The sign-off command has not been run on a routed layout yet, and RTL freeze has not been declared.

On the RTL, the sign-off command's bench check passes all twelve runs, its mutant check catches 29 of 30 mutants over all modules and 19 of 20 in control logic, and its coverage check reports 100% of lines and branches with three written exclusions. The twelve runs also pass in the simulator (`make bench-sim`). The project's four-state reset check passes on the RTL and fails on the synthesized netlist, which `signoff/pending` lists with its cause.

| Target (specification) | Measured | Run |
|---|---|---|
| Per-arm sample rate at least 11.8 GS/s | 8 samples per cycle in the workload run, 11.8 GS/s at 677.966 ps | sign-off bench check, commit 23f9dd2 |
| Trigger to first DAC sample at most 20 cycles, marker on the same cycle | 20 cycles pin to pin, every profile and after each reset | bench `latency` |
| clk_core setup at SS, 5% OCV, 20 ps uncertainty | +2.2 ps worst, no failing endpoint (placement, estimated clock); -21.3 ps in trial-3 before a small RTL change | trial-4 |
| clk_mon and clk_ring setup at SS | +423.5 ps and +2,233 ps (placement) | trial-4 |
| clk_core setup after routing | -98.7 ps worst over 1,906 endpoints by the sign-off command's slack check (-96.7 ps by the flow), mostly scan_en into scan enables | trial-5 |
| Hold 8 ps at SS and FF | met at SS; one endpoint at -3.1 ps at FF (scan_en into an SRAM enable) by the sign-off command; shift mode met at every corner | trial-5 |
| clk_core insertion at most 380 ps, skew 60 ps | 257 to 340 ps, 83 ps between earliest and latest sink | trial-5 |
| Starting utilization 63% | 62.9% at the floorplan, 65.3% placed | trial-4 |
| SLVT at most 25% of instances | 0% (LVT and RVT only) | trial-4 |
| Hold buffers under 7% of cell area | about 2.5% (7,800 buffers) | trial-5 |
| Static IR drop 3% per rail | 2.18% VDD, 1.99% VSS, the flow's estimate at placement with default activity | trial-4 |
| Spurs below -60 dBc in the bit-true model | -60.7 dBc worst at field 0.2 (tones of 2048 samples or longer) | `make model` |
| About 82,000 instances | 146,859 cells synthesized | trial-4 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It runs the reference model, the sign-off command's lock, design, bench and mutant checks, synthesis and its equivalence proof, the flow through placement at full size, the placed-timing and floorplan rule checks (each also seen to refuse a bad input from `tests/cases/`), and the sign-off command's early checks on the placed DEF. It took 19 minutes on a clean clone of this machine (run trial-4).

Other targets are listed by `make help`: `make model`, `make synth`, `make place`, `make place-report`, `make picture`, `make bench-sim`, `make check-reset`.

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
| `scripts/` | The project's own checks: floorplan and scan rules, placed timing |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | The table of runs and a record of each run that decided something |
