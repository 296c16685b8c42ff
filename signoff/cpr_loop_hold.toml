# ============================================================================
# cpr_loop_hold.toml
# Sign-off of the loop partition with the frequency hold
# ============================================================================

include = "signoff/cpr_loop.limits.toml"
design  = "designs/cpr_loop_hold.json"

# The patched netlist is the functional reference of the layout.
[files]
synth = "build/hold/synth/cpr_loop/synth.v"
def   = "build/hold/flow/cpr_loop/final.def"
gds   = "build/hold/flow/cpr_loop/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The change is made in metal: spare cells are wired where they stand, and
# only M1 to M4 and V1 to V3 are cut again.
[frozen]
start  = "build/eco/flow/cpr_loop/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["M5", "V4", "V5", "M6"]
reason = "the frequency hold is wired onto spare cells of the rounding revision's layout, with M5 and above held"

[[goal]]
figure = "hold_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cpr_loop.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpr_loop.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ============================================================================
# Port budgets
# ============================================================================

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_ack_q", "u_ring_node.req_q"]
reason = "request (ring_clk to clk) and acknowledge (clk to ring_clk) of the ring node's handshake"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n_q"]
reason = "the core reset's level, synchronized into ring_clk so that the ring answers not ready while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_error_q", "u_ring_node.core_rdata_q"]
to     = ["u_ring_node.data_q", "u_ring_node.status_q"]
reason = "read word and status held in clk until the acknowledge, taken in ring_clk once the acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.addr_q", "u_ring_node.write_q", "u_ring_node.data_q"]
to     = ["u_regs.*"]
reason = "address, direction and write word held in ring_clk until the acknowledge, taken in clk on the synchronized request"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["grad1_valid", "grad1_pilot", "grad1_last", "grad1_quad",
          "grad2_valid", "grad2_pilot", "grad2_last", "grad2_quad",
          "grad3_valid", "grad3_pilot", "grad3_last", "grad3_quad"]
reason = "every lane group sends the same beat flags and quadrant tag; the reduce takes group 0's, and the other groups' ports keep the four interfaces alike"
