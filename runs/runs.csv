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
