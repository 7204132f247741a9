# Mutant 103 of the derivative's draw: sample_valid inverted as the load
# enable of phase_sum alone. The block is split so that proportional
# keeps its own enable, as in the drawn mutant.
s/^            phase_sum    <= phase + cfg_carrier_freq;$/        end if (!sample_valid) begin phase_sum <= phase + cfg_carrier_freq;/
