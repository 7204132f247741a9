# Mutant 11 of the default draw: buffer_free[0] stuck at 0 where the
# frame start picks the buffer to fill
s/fill_buffer <= !buffer_free\[0\];/fill_buffer <= !1'b0;/
