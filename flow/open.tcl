# ============================================================================
# open.tcl
# Settings, views and constraints for one stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set design   $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set reports  $results/reports

source $flow_dir/settings/asap7.tcl
source $flow_dir/settings/plan.tcl
source $flow_dir/settings/$design.tcl

file mkdir $reports
set_thread_count $::env(NUM_CORES)

# ============================================================================
# Timing views
# ============================================================================

foreach lib $LIB_FILES {
  read_liberty $lib
}
if {$design eq "cpr_loop"} {
  foreach lib $SRAM_LIB {
    read_liberty $lib
  }
}
if {$design eq "cpr_top"} {
  foreach block $BLOCKS {
    read_liberty $results/../$block/${block}_ss.lib
  }
}

# ============================================================================
# Stage helpers
# ============================================================================

# Constraints and wire values, once the design is in the database
proc read_constraints {} {
  global PLATFORM_DIR DONT_USE_CELLS
  read_sdc $::env(SDC_FILE)
  source $PLATFORM_DIR/setRC.tcl
  set_dont_use $DONT_USE_CELLS
}

# Slack, area and the worst paths of a stage
proc report_stage {name} {
  global reports
  report_wns
  report_tns
  report_worst_slack -min
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 > $reports/$name.hold.rpt
}

if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
  read_constraints
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}
