# Dispatched engine number inverted, which the decoded order shows
s/disp_engine <= engine_choice;/disp_engine <= ~engine_choice;/
