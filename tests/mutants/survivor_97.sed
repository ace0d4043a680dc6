# Survivor 97 of the release 1.2 mutant check, not a design change: the far half's joint rule looks only at the history of far_rst and ring_in_reset_seen
s/^  assign far_joint = far_rst & ring_in_reset_seen & (&far_joint_q);$/  assign far_joint = 1'b1 \& (\&far_joint_q);/
