# ============================================================================
# cpr_lane_group.toml
# Sign-off configuration of the cpr_lane_group level
# ============================================================================

include = "signoff/cpr_lane_group.limits.toml"
design  = "designs/cpr_lane_group.json"

[files]
synth = "build/flow/cpr_lane_group/synth.v"
def   = "build/flow/cpr_lane_group/final.def"
gds   = "build/flow/cpr_lane_group/final.gds"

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
