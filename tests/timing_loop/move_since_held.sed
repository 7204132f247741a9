# Mutant 90 of the derivative's control draw: the count of boundaries
# since the last move taken as held at its top, so that it never counts
s/^    assign since_next  = move_since == 13'h1FFF ? move_since : move_since + 13'd1;$/    assign since_next  = 1'b1 ? move_since : move_since + 13'd1;/
