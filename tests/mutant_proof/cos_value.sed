# Mutant 95 of the derivative's draw: sample_valid inverted as the load
# enable of cos_value alone. The block is split so that sin_value keeps
# its own enable, as in the drawn mutant.
s/^            cos_value <= table_cos;$/        end if (!sample_valid) begin cos_value <= table_cos;/
