# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan_en buffer tree
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# The clock port that reaches a pin, back through buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ============================================================================
# Flops by clock
# ============================================================================

# A synchronizer's two stages stay together, the first one ahead, so that no
# chain ends on a first stage and the first stage feeds only its partner.
lassign $SCAN_SYNC_STAGES first_stage second_stage
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string first $second_stage $name] >= 0} {
    set partner [$block findInst [string map [list $second_stage $first_stage] $name]]
    if {$partner ne "NULL" && [string match SDFH* [[$partner getMaster] getName]]} continue
  }
  set flops [list $inst]
  if {[string first $first_stage $name] >= 0} {
    set partner [$block findInst [string map [list $first_stage $second_stage] $name]]
    if {$partner eq "NULL"} {
      error "$name has no second stage"
    }
    lappend flops $partner
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [location $inst] x y
  dict lappend units $clock [list $x $y $flops]
}

# ============================================================================
# Chain order
# ============================================================================

# Each clock's flops are cut into slices of equal count from west to east,
# one slice a chain. A chain runs south down the west half of its slice and
# back north up the east half, in bands of four rows that alternate their
# direction, so it starts and ends near its pins on the north edge.
set band [expr {4 * $ROW_HEIGHT}]

proc serpentine {units going_south} {
  global band
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(floor($y / $band))}]
    set key [expr {$going_south ? -$row : $row}]
    lappend keyed [list $key [expr {($key % 2) ? -$x : $x}] $unit]
  }
  lmap entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

set chains {}
foreach clock [lsort -unique $SCAN_CHAIN_CLOCKS] {
  set indexes [lsearch -all -exact $SCAN_CHAIN_CLOCKS $clock]
  set units_of_clock [expr {[dict exists $units $clock] ? [dict get $units $clock] : {}}]
  set by_x [lsort -real -index 0 $units_of_clock]
  set total [flop_count $by_x]
  set slices [llength $indexes]
  set taken 0
  set slice 0
  set current {}
  foreach unit $by_x {
    lappend current $unit
    incr taken [llength [lindex $unit 2]]
    if {$slice < $slices - 1 && $taken >= ($slice + 1) * $total / double($slices)} {
      dict set chains [lindex $indexes $slice] $current
      set current {}
      incr slice
    }
  }
  dict set chains [lindex $indexes $slice] $current
  dict unset units $clock
}
if {[dict size $units]} {
  error "flops on clocks without a chain: [dict keys $units]"
}

# ============================================================================
# Stitch
# ============================================================================

set old_scan_out_nets {}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

set report [open $reports/scan_chains.txt w]
dict for {index slice} $chains {
  set port [expr {$SCAN_CHAIN_FIRST + $index}]
  set xs [lmap unit $slice { lindex $unit 0 }]
  set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $slice {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order {}
  foreach unit [concat [serpentine $west 1] [serpentine $east 0]] {
    lappend order {*}[lindex $unit 2]
  }
  if {[llength $order] > $SCAN_MAX_LENGTH} {
    error "chain $port has [llength $order] flops, over $SCAN_MAX_LENGTH"
  }
  if {![llength $order]} {
    error "chain $port has no flops"
  }

  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$port\]"]
  lappend old_scan_out_nets [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net

  puts $report [format "%2d %-8s %5d %s %s" $port [lindex $SCAN_CHAIN_CLOCKS $index] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# The logic that held a scan output low before stitching (a tie, and a
# buffer from synthesis) now drives a net with no load. It is removed, back
# to the first net that still has a load, so that no net keeps the port's
# old name with a driver of its own beside the port's.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match HB* $master] && ![string match BUF* $master]} return
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net [lindex [concat $inputs NULL] 0]
  }
}

foreach net $old_scan_out_nets {
  remove_unloaded $net
}

# Any other tie cell left with no load, but for the spares, which are kept
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ============================================================================
# scan_en tree
# ============================================================================

# The enable's sinks are cut in halves across their longer spread until each
# group has at most SCAN_ENABLE_FANOUT; a buffer at a group's centre drives
# it. The buffers are grouped the same way, level by level, up to the port.
proc groups_of {sinks} {
  global SCAN_ENABLE_FANOUT
  if {[llength $sinks] <= $SCAN_ENABLE_FANOUT} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [groups_of [lrange $sorted 0 [expr {$half - 1}]]] [groups_of [lrange $sorted $half end]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set buffer     [$db findMaster $SCAN_ENABLE_BUFFER]
$enable_net setDoNotTouch 0
set sinks {}
foreach iterm [$enable_net getITerms] {
  lassign [location [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}

set level 0
set count 0
while {[llength $sinks] > $SCAN_ENABLE_FANOUT} {
  set next {}
  foreach group [groups_of $sinks] {
    set name "scan_enable_buffer_${level}_$count"
    set inst [odb::dbInst_create $block $buffer $name]
    set net  [odb::dbNet_create $block "scan_enable_${level}_$count"]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [$inst findITerm A] $x $y]
    incr count
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}
global_connect
puts "scan_en tree: $count buffers in $level levels"

# Repair keeps the tree as built.
$enable_net setDoNotTouch 1

estimate_parasitics -placement
report_stage scan_stitch
write_db $::env(STAGE_OUT)
