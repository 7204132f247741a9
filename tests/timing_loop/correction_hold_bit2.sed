# Mutant 98 of the default draw: bit 2 of the correction stuck at 0
# while the register holds between its writes
s/^                correction <= '0;$/                correction <= '0;\n            end else begin\n                correction[2] <= 1'b0;/
