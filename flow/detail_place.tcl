# ============================================================================
# detail_place.tcl
# Repair, legal placement and the placed views
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
report_cell_usage > $reports/place.cells.rpt

write_db $::env(STAGE_OUT)
write_def $results/place.def
