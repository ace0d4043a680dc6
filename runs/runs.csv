run,date,rtl_commit,flow_commit,stage_reached,cells_synth,clk_core_wns_ps,clk_core_tns_ps,failing_endpoints,hold_wns_ps,overflow,drc,cell_area_um2,core_um,note
trial-1,2026-12-21,before b67ac0f area pass,before 7be2d25,placement,164161,4.3,0.0,0,not run,0,not run,26839,177.66x355.32,first full synthesis; macro clocks estimated 40 ps early
trial-2,2026-12-21,1ac57ec,7be2d25,placement,146813,-51.6,-1931.8,206,not run,0,not run,23106,170.15x340.74,lane area pass; Q-arm address path into the quarter-sine macros misses with macro clocks 40 ps early
trial-3,2026-12-21,1ac57ec,3a19a2a,placement,146813,-21.3,-184.8,22,not run,0,not run,23106,170.15x340.74,macro clocks at the register latency; within the -34 ps trial target
trial-4,2026-12-21,23f9dd2,3a19a2a,placement,146859,2.2,0.0,0,not run,0,not run,23358,170.15x340.74,CI rehearsal on a clean clone of 0cccf4f; RESET_FLAGS fix in the ring moved placement
trial-5,2026-12-21,1ac57ec,c524d53,routed and GDS,146813,-96.7,-73664.9,1797 scan_en + 284 functional,+14.5 SS / +1.5 FF,0,32,not recorded,170.15x340.74,first route of the trial-3 placement; scan_en into clock gate and flop enables misses; 32 M4 spacing violations between abutting macro rows
trial-6,2026-12-21,23f9dd2,7b87b33 with LVT and RVT only,routed and GDS,145950,2.6,0.0,0,+12.9 SS / +3.3 FF,10 edges over adjusted capacity,0,not recorded,170.15x340.74,scan_en held low in the functional mode and bounded by the shift period in the flow; macro rows set back 0.2 um
trial-7,2026-12-21,23f9dd2,4d7c17f without the ECO stage,routed and GDS,145950,13.8,0.0,0,+12.3 SS / -0.9 FF,10 edges over adjusted capacity,0,38293,170.15x340.74,SLVT allowed in layout repair; one hold miss at FF into an SRAM write-data pin
trial-8,2026-12-21,23f9dd2,4d7c17f,routed and GDS,145950,13.8,0.0,0,+12.3 SS / +4.6 FF,10 edges over adjusted capacity,0,38293,170.15x340.74,routed ECO stage repairs the FF hold miss; first full sign-off run
trial-9,2026-12-21,23f9dd2,6e466d8,routed and GDS,145950,13.8,0.0,0,+12.3 SS / +4.6 FF,10 edges over adjusted capacity,0,38293,170.15x340.74,distinct net names for added cells; full sign-off run
trial-10,2026-12-21,23f9dd2,67272b9,routed and GDS,145950,2.8,0.0,0,+18.7 SS / +4.0 FF,9 edges over adjusted capacity,0,38161,170.15x340.74,a buffer on every port (sign-off electrical check); SLVT 8.7%; SRAM clocks within 14.7 ps of the schedule
trial-11,2026-12-21,23f9dd2,05f2750,routed and GDS,145950,6.8,0.0,0,+18.7 SS / +4.0 FF,9 edges over adjusted capacity,0,38161,170.15x340.74,ECO setup margin 5 ps; SIGNOFF PASS (full run, both modes)
trial-12,2026-12-21,d9cbe26,e5cd9b0,routed and GDS,89833,11.3,0.0,0,+11.7 SS / +4.7 FF,5 edges over adjusted capacity,0,not recorded,133.76x267.84,first four-lane layout; bands sized by area; trace row on the middle band's south edge over band C's macro row
trial-13,2026-12-21,d9cbe26,uncommitted,global route,89833,not recorded,not recorded,not recorded,not recorded,4 edges over adjusted capacity,not run,not recorded,133.76x267.84,trace row centred in the middle band; overflow moves to stacked lane rows and the keep-out's corners
trial-14,2026-12-21,d9cbe26,uncommitted,global route,89833,8.9,0.0,0,+19.3 SS / +6.9 FF,1 edge over adjusted capacity,not run,not recorded,133.76x267.84,lane rows to their band's outer edge; 3 um soft blockage round the keep-out
trial-15,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,4 edges over adjusted capacity,not run,not recorded,131.49x262.98,generalized RTL with the link reset; lane bands at least a macro row and a 1 um channel
trial-16,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,8 edges over adjusted capacity,not run,not recorded,131.49x262.98,routability-driven placement and a 4 um halo; rejected
trial-17,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,2 edges over adjusted capacity,not run,not recorded,131.49x262.98,clock pin 6 um clear of the keep-out; gap between stacked rows blocked on M1 to M4 (2 edges) against a 1 um channel (2 edges); channel kept
trial-18,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,7 edges over adjusted capacity,not run,not recorded,131.49x262.98,6 um soft halo (7 edges) and routability-driven placement (7 edges) tried apart; both rejected
trial-19,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,14 edges over adjusted capacity,not run,not recorded,131.49x262.98,trace row kept west with its pairs 2 um apart; their facing pins overflowed; rejected
trial-20,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,3 edges over adjusted capacity,not run,not recorded,131.49x262.98,trace row kept west with its pairs 5% of the core apart; 15 um channel to the keep-out
trial-21,2026-12-21,3b432c4,uncommitted,placement,83401,not run,not run,not run,not run,not run,not run,not recorded,131.49x262.98,keep-out routing blockage widened to whole gcells; rails of the end cells cut off; rejected
trial-22,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,2 edges over adjusted capacity,not run,not recorded,131.49x262.98,middle band's corners beside the keep-out guided to lanes B and C; keep-out corners clear
trial-23,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,6 edges over adjusted capacity,not run,not recorded,131.49x262.98,keep-out aligned to the router's gcell grid; rejected
trial-24,2026-12-21,3b432c4,65d395e,routed and GDS,83401,16.4,0.0,0,+13.1 SS / +3.4 FF,1 edge over adjusted capacity,0,not recorded,131.49x262.98,lane rows alternate between north and south band edges so stacked rows stand 2 um apart; all SRAM clocks at the tree mean
trial-25,2026-12-21,3b432c4,2aa3e48,routed and GDS,83401,11.3,0.0,0,+15.8 SS / +4.7 FF,2 edges over adjusted capacity,0,not recorded,131.49x262.98,tree stage builds written offsets (+15 ps on the quarter-sine Q macros); 4 SRAM clock pins 16.6 to 27.2 ps early after routing on long pin wires
trial-26,2026-12-21,3b432c4,fd41f54,routed and GDS,83401,7.3,0.0,0,+16.8 SS / +4.3 FF,1 edge over adjusted capacity,0,14112,131.49x262.98,tree stage aims at the routed drift of the pin wire; every SRAM clock within 7.7 ps of its written offset; full sign-off run
trial-27,2026-12-21,3b432c4,uncommitted,global route,83401,not recorded,not recorded,not recorded,not recorded,32 edges over adjusted capacity,not run,not recorded,131.49x262.98,trial-26 placement with 30% of the capacity held back in a 1.2 um ring round the keep-out; the overflow spreads along its edges, so the demand there is the pins of the cells beside it; rejected
trial-28,2026-12-21,3b432c4,501d60d,routed and GDS,83401,8.8,0.0,0,+16.7 SS / +5.5 FF,0 edges in the first route; 1 after the repair's reroute,0,14171,131.49x262.98,rows stop 1.2 um short of the keep-out; first global route clean; SIGNOFF PASS (make signoff from a clean clone of 5ec2c80); the CI of that landing failed on a clean checkout without a build folder
trial-29,2026-12-22,3b432c4,8fa0cb6,routed and GDS,83401,9.5,0.0,0,+15.0 SS / +4.3 FF,2 edges in the first route; 1 after the repair's reroute,0,14158,131.49x262.98,clk_core trunk from the east-edge root to a spine at the sinks' mean x and one branch buffer per band; register spread 20.9 ps at SS (34.5 in trial-28); insertion 310.8 ps; one edge over at the keep-out's south-west corner
trial-30,2026-12-22,3b432c4,9b12c34,routed and GDS,83401,9.3,0.0,0,+15.7 SS / +3.2 FF,0 in the first route and after the repair's reroute,0,14134,131.49x262.98,trial-29 with a partial placement blockage in a 5 um strip west of the keep-out's halo (24% placed globally; emptied by legalization); sign-off slack check: setup +14.3 ps and hold +1.8 ps at FF; release layout
eco1,2026-12-22,e4eb692 (patch on 3b432c4),8d42899,ECO on the routed trial-30 and GDS,82859,9.3,0.0,0,+15.7 SS / +3.2 FF,incremental (trial-30: 0),0,14137,131.49x262.98,first ECO (release 1.1): 27 cells added and 58 nets rerouted on the release database before fill; no release cell moved; synthesis count is the patched reference
eco3,2026-12-23,5117525 (patch on 3b432c4),5117525,ECO on the routed release 1.2 and GDS,85278,11.3,0.0,0,+15.7 SS / +3.1 FF,incremental (trial-30: 0),0,14404,131.49x262.98,third ECO (release 1.3): 2381 cells added (652 of them by the setup repair of the new cells) and 3624 nets rerouted on the 1.2 database before fill; no release cell moved; sign-off slack check: setup +16.3 ps and hold +1.6 ps at FF; synthesis count is the patched reference
