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

# A stage names its corners and whether the clock tree stands before it
# sources this file; the default is the slow corner with ideal clocks.
if {![info exists corners]} {
  set corners {ss}
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $CORNER_LIBS($corner) {
    read_liberty -corner $corner $lib
  }
  if {$design eq "cpr_loop"} {
    foreach lib $SRAM_LIB {
      read_liberty -corner $corner $lib
    }
  }
  if {$design eq "cpr_top"} {
    foreach block $BLOCKS {
      read_liberty -corner $corner $results/../$block/${block}_$corner.lib
    }
  }
}

# ============================================================================
# Stage helpers
# ============================================================================

# Constraints and wire values, once the design is in the database. Behind
# the tree the clock wires take the values of the layers they are routed on.
proc read_constraints {} {
  global PLATFORM_DIR DONT_USE_CELLS CLOCK_LAYERS
  read_sdc $::env(SDC_FILE)
  source $PLATFORM_DIR/setRC.tcl
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layers $CLOCK_LAYERS
  }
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

# Worst setup and hold slack and their sums at each corner of the session,
# also written to the stage's figures file
proc report_corners {name} {
  global corners reports
  set figures [open $reports/$name.figures w]
  foreach corner $corners {
    foreach {check side} {max setup min hold} {
      set worst ""
      set total 0.0
      foreach path [find_timing_paths -scenes $corner -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
      }
      set path [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1 -sort_by_slack]
      if {[llength $path]} {
        set worst [get_property [lindex $path 0] slack]
      }
      set line [format "%-8s %-3s %-6s worst %9.2f total %11.2f" $name $corner $side $worst $total]
      puts $line
      puts $figures $line
    }
  }
  close $figures
}

if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
  read_constraints
  if {$::clock_tree_built} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join [lsort $CLOCK_LAYERS] -]
  } else {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  }
}

# Parasitics extracted from the routed wires, read for every corner
proc extract_routed {spef} {
  global RCX_RULES corners
  define_process_corner -ext_model_index 0 $RCX_RULES
  extract_parasitics -ext_model_file $RCX_RULES
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
