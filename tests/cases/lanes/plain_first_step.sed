# Phase generator that never mixes in cycle 0, as before the fix for ten lanes
s/^  localparam bit FIRST_IN_0 = FIRST_CYCLE_MIN == 0;$/  localparam bit FIRST_IN_0 = 1'b0;/
