# Bad case of the proof of survivor 21: arm_offset_i keeps its value while samples are valid
s/^      arm_offset_i <= offset_i;$/      if (!sample_valid) arm_offset_i <= offset_i;/
