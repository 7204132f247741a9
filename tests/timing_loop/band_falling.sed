# Survivor 106 of the derivative's control draw in release 2.3: the second
# term of the three-sample band's error_negative stuck at 0 (symbol loop in
# the draw, both loops here)
s/|| (falling \&\& !boundary_sum\[23\] \&\& boundary_sum != '0);$/|| (1'b0 \&\& boundary_sum != '0);/
