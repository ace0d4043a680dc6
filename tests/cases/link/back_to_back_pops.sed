# Monitor end that takes a queued request in every cycle, twice as often as its link states
s/^  assign idle        = ~command_valid & ~response_valid & ~trace_wait;$/  assign idle        = ~response_valid \& ~trace_wait;/
