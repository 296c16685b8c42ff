# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

global_placement -timing_driven -density $PLACE_DENSITY

estimate_parasitics -placement
report_stage global_place
write_db $::env(STAGE_OUT)
