# ============================================================================
# detail_route.tcl
# Detailed routes on the global guides
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -verbose    1

check_antennas -report_file $reports/antenna.rpt

write_db $::env(STAGE_OUT)
