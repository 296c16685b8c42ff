# ============================================================================
# detail_place.tcl
# Repair, legal placement and the placed views
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement
repair_design
repair_timing -setup

# Cells that repair makes for a register keep its name, such as the tie of a
# synchronizer's set pin; those of the control registers join their group,
# so the legal placement puts them in the control region too.
if {[info exists CONTROL_REGISTERS]} {
  set block [ord::get_db_block]
  set group [$block findGroup control]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    foreach pattern $CONTROL_REGISTERS {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "control region: $joined cells made by repair joined the group"
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
report_cell_usage > $reports/place.cells.rpt

write_db $::env(STAGE_OUT)
write_def $results/place.def
