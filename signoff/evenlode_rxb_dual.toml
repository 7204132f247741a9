# ------------------------------------------------------------------
# evenlode_rxb_dual.toml  sign-off configuration of the two-engine derivative
# ------------------------------------------------------------------

include = "signoff/evenlode_rxb_dual.limits.toml"
design  = "designs/evenlode_rxb_dual.json"

# About 1.7 times the cells of the released level, whose whole run took
# up to 121 minutes at a patience of 4
patience = 8

[files]
synth = "build/dual/flow/1_synth.v"
def   = "build/dual/flow/final.def"
gds   = "build/dual/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# ------------------------------------------------------------------
# Port budgets in shift, and scan ports
# ------------------------------------------------------------------

# Shift keeps the functional budgets, so that the same port delays hold
# in every mode. Scan port delays are this block's own choice.

[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 2.75]

[[timing.port]]
name      = "chip_*"
modes     = ["shift"]
output_ns = [0.0, 3.14]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 3.92]
output_ns = [0.0, 3.92]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name       = "ring_out_*"
modes      = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 2.75]
output_ns = [0.0, 3.14]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched in the layout"

# ------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "rxb_ring_config"
text   = ["default: begin"]
reason = "hold_index is loaded only from next_index, which is at most 8, in the cycle the request rises"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every flop's reset from the pin and holds it through capture"

[[crossing]]
scheme = "other"
from   = ["u_core.u_ring.u_config.hold_index", "u_core.u_ring.u_config.hold_value"]
modes  = ["capture"]
reason = "the same transfer passes as qualified in func mode; with the reset synchronizers bypassed in test mode the structure check no longer takes it as qualified"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.u_config.core_ready", "u_core.u_ring.u_config.acknowledge", "u_core.u_ring.u_config.request",
          "u_core.u_ring.u_status.ring_ready", "u_core.u_ring.u_status.acknowledge", "u_core.u_ring.u_status.request"]
reason = "ready levels, and requests and acknowledges of the four-phase handshakes, each through rxb_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.u_config.hold_index", "u_core.u_ring.u_config.hold_value"]
reason = "configuration word held on the ring side while the request is high, captured in the core after u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.u_status.hold_index", "u_core.u_ring.u_status.hold_value"]
reason = "status word held in the core while the request is high, captured on the ring side after u_request_sync"

# ------------------------------------------------------------------
# Scan lockup latches
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk flops to clk flops, open while ring_clk is low"
