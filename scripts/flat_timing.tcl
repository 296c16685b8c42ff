# ============================================================================
# flat_timing.tcl
# Routed levels timed together across the hierarchy
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/asap7.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set_thread_count $::env(FLAT_THREADS)

# ============================================================================
# Inputs
# ============================================================================

# Slow cells with maximum RC, fast cells with minimum RC
set spef_name [string toupper $corner].spef
set sdc_file  $root/constraints/cpr_top.$mode.sdc

set lane_groups {u_lane_group_0 u_lane_group_1 u_lane_group_2 u_lane_group_3}
set runs [dict create \
  cpr_top        $::env(FLAT_RUN_CPR_TOP) \
  cpr_lane_group $::env(FLAT_RUN_CPR_LANE_GROUP) \
  cpr_loop       $::env(FLAT_RUN_CPR_LOOP) \
]

# Every file is looked for before anything is read, so a missing one stops
# the session at once.
set needed [list $sdc_file]
dict for {level run} $runs {
  lappend needed $run/layout/final.v $run/parasitics/$spef_name
}
foreach file $needed {
  if {![file readable $file]} {
    error "flat timing: missing input $file"
  }
}

# ============================================================================
# Design
# ============================================================================

foreach lib [concat $CORNER_LIBS($corner) $SRAM_LIB] {
  read_liberty $lib
}
dict for {level run} $runs {
  read_verilog $run/layout/final.v
}
link_design cpr_top

# The top's file holds the wires between the partitions; each partition's
# file is read into every instance of it.
proc read_parasitics {} {
  global runs spef_name lane_groups
  read_spef [dict get $runs cpr_top]/parasitics/$spef_name
  foreach instance $lane_groups {
    read_spef -path $instance [dict get $runs cpr_lane_group]/parasitics/$spef_name
  }
  read_spef -path u_loop [dict get $runs cpr_loop]/parasitics/$spef_name
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean clock arrival on the routed tree,
# which the parasitics must already give.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The SRAMs inside the loop partition have only a typical view, so they keep
# the doubled derate of that partition's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# A load set after a file was read is timed only once the file is read
# again, and the SDC sets the output loads.
read_parasitics

# ============================================================================
# Figures
# ============================================================================

# The timer appends its own reports to the file, so it is written in
# append mode.
close [open $report w]
set out [open $report a]
puts $out "flat timing of cpr_top, mode $mode, corner $corner"
dict for {level run} $runs {
  puts $out "run $level [file normalize $run]"
}

proc section {name} {
  puts $::out ""
  puts $::out "== $name"
}

# Timer reports go straight into the report file, behind what the script
# has written so far.
proc append_report {args} {
  flush $::out
  {*}$args >> $::report
}

# Worst slack, and the sum and count of the negative ones (ps)
proc slack_figures {worst_paths paths} {
  set worst none
  foreach path $worst_paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.2f $worst]
  }
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  format "worst %9s tns %10.2f failing %6d" $worst $total $failing
}

# A summary line goes to the report and to the log.
proc summary {line} {
  puts $::out $line
  puts $line
}

# Whole design: the worst path of each clock, and every failing endpoint
section slack
foreach check {max min} {
  set side    [dict get {max setup min hold} $check]
  set worst   [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  set failing [find_timing_paths -path_delay $check -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  summary [format "flat %s %s %-5s %-10s %s" $mode $corner $side design \
    [slack_figures $worst $failing]]
}
foreach check {max min} {
  append_report report_checks -path_delay $check -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 2
}

# Loop crossings: cycle 5 carries each group's gradient into the loop
# partition, cycle 12 the rotated taps back to the group. Symbol paths run
# from west to east, into and out of each lane group.
#
# Each group is found by the ports on its receiving side, and each of its
# paths must start in the sending partition (the top where none is named).
# The timer may miss paths through two -through lists that fall on one net,
# as they do where no top buffer stands between the partitions, so each
# group takes a single list.
set crossings {}
set symbols   {}
foreach instance $lane_groups {
  set g [string index $instance end]
  dict set crossings grad_$g     [list u_loop/grad${g}_*        $instance]
  dict set crossings tap_$g      [list $instance/tap_*          u_loop]
  dict set symbols   lane_in_$g  [list $instance/lane_in_*      {}]
  dict set symbols   lane_out_$g [list $instance/lane_out_*     $instance]
}

proc outside {path sender} {
  set start [get_full_name [get_property $path startpoint]]
  if {$sender eq ""} {
    return [regexp {^u_(lane_group_[0-9]+|loop)/} $start]
  }
  expr {![string match $sender/* $start]}
}

foreach {title groups} [list crossings $crossings symbols $symbols] {
  section $title
  foreach check {max min} {
    set side [dict get {max setup min hold} $check]
    dict for {name group} $groups {
      lassign $group pins sender
      set paths [find_timing_paths -path_delay $check -group_path_count 1000000 \
        -endpoint_path_count 1 -through [get_pins $pins]]
      set strays 0
      foreach path $paths {
        incr strays [outside $path $sender]
      }
      summary [format "flat %s %s %-5s %-10s %s endpoints %6d outside %4d" \
        $mode $corner $side $name [slack_figures $paths $paths] [llength $paths] $strays]
    }
  }
  foreach check {max min} {
    dict for {name group} $groups {
      append_report report_checks -path_delay $check -group_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {capacitance slew fanout} -digits 2 \
        -through [get_pins [lindex $group 0]]
    }
  }
}

# ============================================================================
# Constraint coverage
# ============================================================================

# Each finding of the check opens with a count; the unconstrained endpoints
# are told apart from the others.
section constraints
set findings $report.check_setup
check_setup -verbose > $findings
set channel [open $findings]
set text [read $channel]
close $channel
file delete $findings
puts $out $text
set unconstrained 0
set other 0
foreach line [split $text \n] {
  if {![string match "Warning: *" $line]} {
    continue
  }
  if {![regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count kind]} {
    error "flat timing: unread line of the constraint check: $line"
  }
  if {[string match "unconstrained endpoint*" $kind]} {
    incr unconstrained $count
  } else {
    incr other $count
  }
}
summary "flat $mode $corner check_setup design unconstrained $unconstrained other $other"

section parasitics
append_report report_parasitic_annotation -report_unannotated

section end
close $out
