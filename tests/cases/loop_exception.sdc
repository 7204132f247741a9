# ------------------------------------------------------------------
# loop_exception.sdc  func constraints with one loop path relaxed
# ------------------------------------------------------------------

# The loop report must fail on this file: a multicycle path planted on
# one forward state-metric register.
source constraints/func.sdc
set_multicycle_path 2 -setup -to [get_cells {g_engine[0].u_engine.u_siso.u_forward.metrics[76]$_DFF_P_}]
