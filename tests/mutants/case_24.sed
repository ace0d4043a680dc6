# Bad case of the proof of survivor 24: g_difference takes the next boundary's difference in a plain mixing step
s/^  assign g_difference = (g_kind == STEP_NEXT_MIX) ? operand_e_next : operand_e;$/  assign g_difference = (g_kind == STEP_MIX) ? operand_e_next : operand_e;/
