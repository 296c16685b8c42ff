# ============================================================================
# cpr_loop_hold_bench.toml
# Bench of the loop partition with the frequency hold
# ============================================================================

include = "signoff/cpr_loop.limits.toml"
design  = "designs/cpr_loop_hold.json"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
