# ============================================================================
# cpr_top.blocks_routed.toml
# Hardened blocks as routed, with a view a corner
# ============================================================================

[[macro]]
name = "cpr_lane_group"
lef  = "build/flow/cpr_lane_group/cpr_lane_group.lef"
gds  = "build/flow/cpr_lane_group/final.gds"
lib  = { slow = "build/flow/cpr_lane_group/cpr_lane_group_ss.lib", typical = "build/flow/cpr_lane_group/cpr_lane_group_tt.lib", fast = "build/flow/cpr_lane_group/cpr_lane_group_ff.lib" }

[[macro]]
name = "cpr_loop"
lef  = "build/flow/cpr_loop/cpr_loop.lef"
gds  = "build/flow/cpr_loop/final.gds"
lib  = { slow = "build/flow/cpr_loop/cpr_loop_ss.lib", typical = "build/flow/cpr_loop/cpr_loop_tt.lib", fast = "build/flow/cpr_loop/cpr_loop_ff.lib" }
