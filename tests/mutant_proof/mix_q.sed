# Mixer output loaded in every cycle but the last stage's, which the
# output shows at once
s/^            if (stage\[2\]) begin$/            if (!stage[2]) begin/
