# Survivor 24 of the sign-off mutant check, not a design change: bit 0 of STEP_NEXT_MIX inverted in the choice of g_difference
s/^  assign g_difference = (g_kind == STEP_NEXT_MIX) ? operand_e_next : operand_e;$/  assign g_difference = (g_kind == STEP_NEXT) ? operand_e_next : operand_e;/
