# ============================================================================
# cpr_top.blocks_placed.toml
# Hardened blocks at placement: outline and pins only
# ============================================================================

[[macro]]
name = "cpr_lane_group"
lef  = "build/flow/cpr_lane_group/cpr_lane_group.lef"

[[macro]]
name = "cpr_loop"
lef  = "build/flow/cpr_loop/cpr_loop.lef"
