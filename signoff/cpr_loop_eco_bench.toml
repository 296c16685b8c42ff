# ============================================================================
# cpr_loop_eco_bench.toml
# Bench of the loop partition with the rounding change
# ============================================================================

include = "signoff/cpr_loop.limits.toml"
design  = "designs/cpr_loop_eco.json"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
