# Bad case of the scale checkers: the I arm's K steps when a valid sample reaches the products.
s/^      arm_scale_i <= scale_i;$/      arm_scale_i <= scale_i ^ {15'd0, valid[11]};/
