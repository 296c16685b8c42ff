# ============================================================================
# cpr_top.toml
# Sign-off configuration of the cpr_top level
# ============================================================================

include = "signoff/cpr_top.limits.toml"
design  = "designs/cpr_top.json"

[files]
synth = "build/flow/cpr_top/synth.v"
def   = "build/flow/cpr_top/final.def"
gds   = "build/flow/cpr_top/final.gds"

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
