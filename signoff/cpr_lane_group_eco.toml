# ============================================================================
# cpr_lane_group_eco.toml
# Lane group sign-off in the rounding-change revision
# ============================================================================

include = "signoff/cpr_lane_group.limits.toml"
design  = "designs/cpr_lane_group_eco.json"

# The lane group's RTL does not change, but its bench holds the revised loop
# partition and runs the dead-band case. The base layout is carried into the
# revision as it stands.
[files]
synth = "build/flow/cpr_lane_group/synth.v"
def   = "build/eco/flow/cpr_lane_group/final.def"
gds   = "build/flow/cpr_lane_group/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "build/flow/cpr_lane_group/final.def"
keep   = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5",
          "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "everything outside the loop partition is frozen in the revision"

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cpr_lane_group.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpr_lane_group.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ============================================================================
# Port budgets
# ============================================================================

# Every partition port is registered on its own side and keeps 30% of the
# period inside the partition; the channel and the far partition hold the rest.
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

# The ring node passes one held word at a time between ring_clk and clk, with
# a request and an acknowledge that each cross through two-stage
# synchronizers (specification, section 7).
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
from   = ["u_ring_node.addr_q", "u_ring_node.write_q"]
to     = ["u_regs.*"]
reason = "address and direction held in ring_clk until the acknowledge, taken in clk on the synchronized request"
