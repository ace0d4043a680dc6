# Survivor 21 of the release 1.2 mutant check, not a design change: bit 13 of arm_offset_i's reset value inverted
s/^      arm_offset_i <= '0;$/      arm_offset_i <= 16'h2000;/
