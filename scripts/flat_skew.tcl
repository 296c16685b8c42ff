# ============================================================================
# flat_skew.tcl
# Clock insertion and crossing skew in the flat session
# ============================================================================

# Runs after flat_timing.tcl in the same session, on the design, parasitics
# and constraints that it read.
foreach name {needed mode corner} {
  if {![info exists $name]} {
    error "flat skew: source flat_timing.tcl first in this session"
  }
}
set skew_report $::env(FLAT_SKEW_REPORT)

# ============================================================================
# Levels
# ============================================================================

# Each hardened partition is a hierarchical instance of the top.
set partitions {}
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    dict set partitions [get_full_name $instance] [get_property $instance ref_name]
  }
}
if {![dict size $partitions]} {
  error "flat skew: no partition instance in the top"
}

proc level_of {name} {
  if {[regexp {^([^/]+)/} $name -> head] && [dict exists $::partitions $head]} {
    return $head
  }
  return top
}

# Arrival at a pin midway between early and late. With the symmetric 5%
# derates of the constraints this is the underated arrival.
proc middle {early late} {
  expr {($early + $late) / 2.0}
}

# ============================================================================
# Register clock pins
# ============================================================================

# Rising-edge registers only, as for the port budgets. Macros and clock gates
# are no sinks of a tree.
set levels          [dict create]
set register_pin    [dict create]
set register_times  [dict create]
set skipped 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} {
      incr skipped
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "flat skew: no arrival at [get_full_name $pin]"
    }
    set instance_name [get_full_name $instance]
    dict set register_pin   $instance_name [get_full_name $pin]
    dict set register_times $instance_name [list $early $late]
    dict lappend levels $clock_name,[level_of $instance_name] [list $early $late]
  }
}

# ============================================================================
# Insertion delay by level
# ============================================================================

set out [open $skew_report w]
puts $out "flat skew of cpr_top, mode $mode, corner $corner"
foreach file $needed {
  puts $out "input [file normalize $file]"
}

puts $out ""
puts $out "== levels"

# The partition's clock pin reads the arrival and slew at the top's driver
# of that net, so the internal insertion holds the whole net into the
# partition's first buffer.
proc clock_pin {level clock} {
  if {$level eq "top"} {
    return [lindex [get_property $clock sources] 0]
  }
  foreach pin [get_pins $level/*] {
    set carried [lmap one [get_property $pin clocks] {get_name $one}]
    if {[get_property $pin direction] eq "input" && [get_name $clock] in $carried} {
      return $pin
    }
  }
  error "flat skew: no pin of $level carries [get_name $clock]"
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach level [concat top [dict keys $partitions]] {
    if {![dict exists $levels $clock_name,$level]} {
      error "flat skew: $clock_name reaches no register of $level"
    }
    set cell [expr {$level eq "top" ? "cpr_top" : [dict get $partitions $level]}]
    set pin  [clock_pin $level $clock]
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late  [get_property $pin arrival_max_rise]
    set pin_slew  [get_property $pin slew_max_rise]

    set times [dict get $levels $clock_name,$level]
    set earliest ""
    set latest   ""
    set middles  {}
    foreach pair $times {
      lassign $pair early late
      lappend middles [middle $early $late]
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
      if {$latest   eq "" || $late  > $latest}   { set latest $late }
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set pin_name [lindex [split [get_full_name $pin] /] end]
    puts $out [format "level %s %s %-8s %-14s %-14s registers %6d pin %-8s early %7.2f late %7.2f slew %6.2f arrival early %7.2f min %7.2f mean %7.2f max %7.2f late %7.2f" \
      $mode $corner $clock_name $level $cell [llength $times] $pin_name $pin_early $pin_late $pin_slew \
      $earliest [tcl::mathfunc::min {*}$middles] $mean [tcl::mathfunc::max {*}$middles] $latest]
  }
}
puts $out "skipped $skipped macro and clock gate pins"

# ============================================================================
# Crossings
# ============================================================================

# Partition ports by kind. Clock and scan pins carry no register pair across
# a boundary: scan chains run from and to top ports.
set kinds {
  {^(lane_in)_}
  {^(lane_out)_}
  {^(grad)([0-9]+)?_}
  {^(tap)([0-9]+)?_}
  {^(burst)_}
  {^(desc)_}
  {^(ring_in)_}
  {^(ring_out)_}
  {^(ring_rst_n)$}
  {^(rst_n)$}
}
set unpaired {^(clk|ring_clk|scan_en|scan_in|scan_out)(\[|$)}

# Every pin joins the crossing of its receiving side: an input under its
# own partition, an output only where the top's registers capture it. A
# group is named by its kind and the lane group's number (from the port's
# name where it has one, else from the instance), or the instance's name.
set groups [dict create]
dict for {instance cell} $partitions {
  if {![regexp {_([0-9]+)$} $instance -> tag]} {
    regsub {^u_} $instance {} tag
  }
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {[regexp $unpaired $port]} {
      continue
    }
    set kind ""
    foreach pattern $kinds {
      if {[regexp $pattern $port -> kind number]} {
        break
      }
    }
    if {$kind eq ""} {
      error "flat skew: port $port of $instance belongs to no crossing"
    }
    set name ${kind}_[expr {$number ne "" ? $number : $tag}]
    dict lappend groups [list $name $instance [get_property $pin direction]] $pin
  }
}

# Paths through the group give its register pairs. Each endpoint keeps up
# to path_cap paths; an endpoint that reaches the cap may hide pairs, and the
# report counts it. The structural fan-in walk is not used because it stops
# at a top net that leaves one partition's output pin.
set path_cap 1000

puts $out ""
puts $out "== crossings"
dict for {key pins} $groups {
  lassign $key name instance direction
  set paths [find_timing_paths -path_delay max -through $pins -group_path_count 100000000 \
    -endpoint_path_count $path_cap -unique_paths_to_endpoint]

  set pairs      [dict create]
  set per_end    [dict create]
  set ports      0
  set clocks     {}
  set launchers  {}
  set capturers  {}
  foreach path $paths {
    # An output port of the top is the top's own budget, not a crossing.
    set capture_pin [get_property $path endpoint_clock_pin]
    if {$capture_pin eq ""} {
      continue
    }
    set capture [get_full_name [get_property $capture_pin instance]]
    if {$direction eq "output" && [level_of $capture] ne "top"} {
      continue
    }
    dict incr per_end [get_full_name [get_property $path endpoint]]
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      incr ports
      continue
    }
    set launch [get_full_name [get_property $start instance]]
    foreach register [list $launch $capture] {
      if {![dict exists $register_times $register]} {
        error "flat skew: $register on crossing $name is no rising-edge register"
      }
    }
    dict set pairs [list $launch $capture] 1
    foreach clock [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]] {
      if {$clock ni $clocks} { lappend clocks $clock }
    }
    if {[level_of $launch] ni $launchers}  { lappend launchers [level_of $launch] }
    if {[level_of $capture] ni $capturers} { lappend capturers [level_of $capture] }
  }

  # Output groups whose every pair lands in another partition are counted
  # at that partition's inputs.
  if {$direction eq "output" && ![dict size $pairs]} {
    continue
  }

  set capped 0
  dict for {end count} $per_end {
    if {$count >= $path_cap} { incr capped }
  }

  set launch_times  {}
  set capture_times {}
  set skews         {}
  set worst         ""
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    set launch_time  [middle {*}[dict get $register_times $launch]]
    set capture_time [middle {*}[dict get $register_times $capture]]
    set skew [expr {$capture_time - $launch_time}]
    lappend launch_times $launch_time
    lappend capture_times $capture_time
    lappend skews $skew
    if {$worst eq "" || abs($skew) > abs([lindex $worst 2])} {
      set worst [list [dict get $register_pin $launch] [dict get $register_pin $capture] $skew]
    }
  }

  if {![llength $skews]} {
    puts $out [format "crossing %s %s %-15s clock none launch none capture none pairs 0 capped %d ports %d" \
      $mode $corner $name $capped $ports]
    continue
  }
  puts $out [format "crossing %s %s %-15s clock %-8s launch %-14s capture %-14s pairs %5d capped %d ports %d launch_arrival %7.2f %7.2f capture_arrival %7.2f %7.2f skew %7.2f %7.2f" \
    $mode $corner $name [join $clocks +] [join $launchers +] [join $capturers +] \
    [llength $skews] $capped $ports \
    [tcl::mathfunc::min {*}$launch_times] [tcl::mathfunc::max {*}$launch_times] \
    [tcl::mathfunc::min {*}$capture_times] [tcl::mathfunc::max {*}$capture_times] \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  puts $out [format "worst %s %s %-15s %s %s skew %7.2f" $mode $corner $name {*}$worst]
}

puts $out ""
puts $out "== end"
close $out
puts "flat skew $mode $corner written to $skew_report"
