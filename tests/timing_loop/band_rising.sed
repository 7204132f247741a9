# Survivor 0 of the derivative's draw in release 2.3: rising inverted in the
# first term of the three-sample band's error_negative (chip loop in the
# draw, both loops here)
s/^    assign error_negative = (rising \&\& boundary_sum\[23\])/    assign error_negative = (!rising \&\& boundary_sum[23])/
