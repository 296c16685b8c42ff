# ============================================================================
# cpr_top.toml
# Sign-off configuration of the cpr_top level
# ============================================================================

include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.blocks_$views.toml"]
design  = "designs/cpr_top.json"

# Block views: "routed" for sign-off, "placed" for the early checks at placement
[vars]
views = "routed"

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
