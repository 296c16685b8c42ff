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
    references_by_corner
  }
  set_dont_use $DONT_USE_CELLS
}

# Port budgets count from the register whose clock arrives nearest the
# clock's mean arrival (at_mean_arrival in the SDC). With both corners in
# one session that helper takes one register for both, the one nearest to
# both means, while sign-off times each corner in a session of its own and
# takes the register nearest to that corner's mean. In the loop partition the
# two choices lay 17.6 ps apart at the slow corner (R14: the tap outputs
# -0.02 ps with both corners loaded, -17.66 ps with the slow corner alone,
# on one database and one set of parasitics), so repair judged the ports
# against budgets that sign-off does not use. Where the settings give
# PORT_REFERENCE_BY_CORNER, the late values of every port budget count from
# the slow corner's register and the early values from the fast corner's,
# as sign-off's sessions count them. The slow corner is the session's first.
# The SRAMs' clock pins are left out, as sign-off leaves out every block;
# the helper counts them here because this tool takes them for plain cells.
# A margin, where given, tightens the late values, so that the repairs ahead
# of detailed routing leave the ports room for the wire that it adds.
proc block_pin {pin} {
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  expr {$master ne "NULL" && [$master isBlock]}
}

proc references_by_corner {{margin 0}} {
  global corners reports PORT_REFERENCE_BY_CORNER
  if {![info exists PORT_REFERENCE_BY_CORNER] || !$PORT_REFERENCE_BY_CORNER || [llength $corners] < 2} {
    return
  }
  set chosen {}
  foreach clock [all_clocks] {
    set name  [get_name $clock]
    set found [::clock_arrival::sinks $name]
    foreach {kind corner} [list max [lindex $corners 0] min [lindex $corners end]] {
      if {![dict exists $found $corner]} {
        error "port budgets: no register arrival of $name at $corner"
      }
      set pins   [dict filter [dict get $found $corner] script {pin time} { expr {![block_pin $pin]} }]
      set mean   [::clock_arrival::mean $pins]
      set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] }]
      dict set chosen $name $kind [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }
  }

  # The session's own constraints, written out, give every port budget with
  # its values; each is set again with the reference of its kind.
  set written $reports/port_budgets.sdc
  write_sdc -no_timestamp $written
  set file  [open $written]
  set lines [split [read $file] \n]
  close $file
  set budgets {}
  set ports   {}
  set moved   0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] ||
        ![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port] ||
        ![regexp { \-(min|max) } $line -> kind]} {
      error "port budgets: unread line: $line"
    }
    if {[regexp {\-reference_pin \[get_pins \{[^\}]+\}\]} $line]} {
      set pin  [dict get $chosen $clock $kind]
      set line [regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $line "-reference_pin \[get_pins \{$pin\}\]"]
      if {$kind eq "max" && $margin != 0} {
        if {![regexp {^(set_\w+_delay) ([-0-9.]+) (.*)$} $line -> command value rest]} {
          error "port budgets: unread value: $line"
        }
        set line "$command [expr {$value + $margin}] $rest"
      }
      incr moved
    }
    lappend budgets $line
    dict lappend ports "$direction $clock" $port
  }
  if {!$moved} {
    error "port budgets: no budget counts from a register"
  }
  dict for {key names} $ports {
    lassign $key direction clock
    unset_${direction}_delay -clock [get_clocks $clock] [get_ports [lsort -unique $names]]
  }
  set file [open $written w]
  puts $file [join $budgets \n]
  close $file
  read_sdc $written
  dict for {clock kinds} $chosen {
    puts "port budgets: $clock late values from [dict get $kinds max], early values from [dict get $kinds min]"
  }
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
