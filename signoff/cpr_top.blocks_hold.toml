# ============================================================================
# cpr_top.blocks_hold.toml
# Hardened blocks of the frequency hold revision
# ============================================================================

# The lane group is the base one, judged by its base run. The loop partition
# is judged by the revision's run, which also ran the hold case.
[[macro]]
name   = "cpr_lane_group"
lef    = "build/flow/cpr_lane_group/cpr_lane_group.lef"
gds    = "build/flow/cpr_lane_group/final.gds"
lib    = { slow = "build/flow/cpr_lane_group/cpr_lane_group_ss.lib", typical = "build/flow/cpr_lane_group/cpr_lane_group_tt.lib", fast = "build/flow/cpr_lane_group/cpr_lane_group_ff.lib" }
report = "build/signoff/cpr_lane_group/report.json"

[[macro]]
name   = "cpr_loop"
lef    = "build/hold/flow/cpr_loop/cpr_loop.lef"
gds    = "build/hold/flow/cpr_loop/final.gds"
lib    = { slow = "build/hold/flow/cpr_loop/cpr_loop_ss.lib", typical = "build/hold/flow/cpr_loop/cpr_loop_tt.lib", fast = "build/hold/flow/cpr_loop/cpr_loop_ff.lib" }
report = "build/signoff/cpr_loop_hold/report.json"
