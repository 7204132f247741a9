# Mutant 8 of the released level's default draw: bit 5 of the count of
# boundaries that G has stayed above 0 stuck at 0
s/^            move_rise  <= rise_next;$/            move_rise  <= {1'b0, rise_next[4:0]};/
