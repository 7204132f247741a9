# Bit 2 of the correction written at a boundary stuck at 1 (mutant 8 of
# release 2.1's default draw)
s/^                    correction <= (error_wide << cfg_kp) | {grouping_slip, 31'b0};$/                    correction <= (error_wide << cfg_kp) | {grouping_slip, 31'b0} | 32'd4;/
