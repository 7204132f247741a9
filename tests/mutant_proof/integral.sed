# Integral updated in every cycle but the sample's, which the mixer
# output shows
s/^            if (sample_valid) begin$/            if (!sample_valid) begin/
