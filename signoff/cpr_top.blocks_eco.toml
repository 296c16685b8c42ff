# ============================================================================
# cpr_top.blocks_eco.toml
# Hardened blocks of the rounding-change revision
# ============================================================================

# Each block is judged by its own run of the revision, which also ran the
# dead-band case.
[[macro]]
name   = "cpr_lane_group"
lef    = "build/flow/cpr_lane_group/cpr_lane_group.lef"
gds    = "build/flow/cpr_lane_group/final.gds"
lib    = { slow = "build/flow/cpr_lane_group/cpr_lane_group_ss.lib", typical = "build/flow/cpr_lane_group/cpr_lane_group_tt.lib", fast = "build/flow/cpr_lane_group/cpr_lane_group_ff.lib" }
report = "build/signoff/cpr_lane_group_eco/report.json"

[[macro]]
name   = "cpr_loop"
lef    = "build/eco/flow/cpr_loop/cpr_loop.lef"
gds    = "build/eco/flow/cpr_loop/final.gds"
lib    = { slow = "build/eco/flow/cpr_loop/cpr_loop_ss.lib", typical = "build/eco/flow/cpr_loop/cpr_loop_tt.lib", fast = "build/eco/flow/cpr_loop/cpr_loop_ff.lib" }
report = "build/signoff/cpr_loop_eco/report.json"
