# ============================================================================
# cpr_top_hold.toml
# Top sign-off in the frequency hold revision
# ============================================================================

include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.blocks_hold.toml"]
design  = "designs/cpr_top_hold.json"

# The top keeps its base layout and is read with the revised loop partition's
# views. Its GDS is streamed again to take in the partition's new layout.
[files]
synth = "build/flow/cpr_top/synth.v"
def   = "build/hold/flow/cpr_top/final.def"
gds   = "build/hold/flow/cpr_top/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "build/flow/cpr_top/final.def"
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
sdc  = ["constraints/cpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpr_top.shift.sdc"]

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
# Clock-domain crossings
# ============================================================================

# The resets are asynchronous inputs, each taken through its own two-stage
# reset synchronizer. The ring node passes one held word at a time between
# ring_clk and clk, with a request and an acknowledge that each cross through
# two-stage synchronizers (specification, section 7). Crossings inside the
# partitions are judged in their own runs.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_reset_sync.meta_q", "u_reset.u_core_reset_sync.sync_q"]
reason = "core reset input, asserted at once and released through two clk stages"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset.u_ring_reset_sync.meta_q", "u_reset.u_ring_reset_sync.sync_q"]
reason = "ring reset input, asserted at once and released through two ring_clk stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_ack_q", "u_ring_node.req_q"]
reason = "request (ring_clk to clk) and acknowledge (clk to ring_clk) of the ring node's handshake"

[[crossing]]
scheme = "reset"
from   = ["u_reset.top_rst_n_q"]
reason = "the core reset's level, synchronized into ring_clk so that the ring answers not ready while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_error_q", "u_ring_node.core_rdata_q"]
to     = ["u_ring_node.data_q", "u_ring_node.status_q"]
reason = "read word and status held in clk until the acknowledge, taken in ring_clk once the acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.addr_q", "u_ring_node.write_q"]
to     = ["u_registers.*", "u_ring_node.core_error_q", "u_ring_node.core_rdata_q"]
reason = "address and direction held in ring_clk until the acknowledge, taken in clk on the synchronized request"
