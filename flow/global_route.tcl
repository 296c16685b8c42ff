# ============================================================================
# global_route.tcl
# Global routes, then repair on their parasitics
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# ============================================================================
# Routes
# ============================================================================

global_route \
  -congestion_report_file $reports/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
references_by_corner $PORT_SETUP_MARGIN
report_corners routed

# ============================================================================
# Repair
# ============================================================================

# Cells that repair adds or moves are placed legally and their nets routed
# again before the session closes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Setup repair can leave a buffer on a long route over the SRAMs with a slew
# far over the limit (643 ps against 320 in the loop partition); such nets
# are repaired again, then their paths.
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_clock_skew
report_corners global_route
report_stage global_route
write_db $::env(STAGE_OUT)
