# ============================================================================
# hold_route.tcl
# Routing of the changed nets around frozen wiring
# ============================================================================

# Every net that the change leaves alone turns special, its wires into
# special wires, so that the router keeps them as they are. A net that gains
# pins keeps only its new pins, and its old wires below M5 become the shapes
# of one pin of its own, so that the new wires end on them and every other
# net keeps clear. The DEF written here feeds hold_wires.py, which splices
# the new wires into the trimmed layout.

source [file join [file dirname [file normalize [info script]]] .. flow settings asap7.tcl]

set_thread_count $::env(NUM_CORES)
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $SRAM_LEF] {
  read_lef $lef
}
read_def $::env(HOLD_TRIM_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ============================================================================
# Plan
# ============================================================================

set new   {}
set joins [dict create]
set plan  [open $::env(HOLD_PLAN) r]
foreach line [split [read $plan] \n] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    new  { lappend new [lindex $words 1] }
    join { dict lappend joins [lindex $words 1] [list [lindex $words 2] [lindex $words 3]] }
  }
}
close $plan
set targets [lsort -unique [concat $new [dict keys $joins]]]

# ============================================================================
# Wire shapes
# ============================================================================

# Each shape of a net's wires as {layer x1 y1 x2 y2}, vias as the boxes of
# their layers
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          error "hold: a block via on [[$wire getNet] getName]"
        }
        set point [$shape cget -point]
        set x [$point getX]
        set y [$point getY]
        lappend boxes [list via $via $x $y]
      } else {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc freeze {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach box [wire_boxes $wire] {
    if {[lindex $box 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $box 1] [lindex $box 2] [lindex $box 3] NONE
    } else {
      odb::dbSBox_create $swire {*}$box NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# A net's old wires below the held layers, near its new pins, as the shapes
# of one pin of its own; the cuts stay as obstructions. The router heads for
# the middle of a pin's shapes, so a pin made of all the old wires drew a
# new wire across the partition (R17-6).
proc anchor {net fresh} {
  set bterm [odb::dbBTerm_create $net [$net getName]_old]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set count 0
  set parts {}
  foreach box [wire_boxes [$net getWire]] {
    if {[lindex $box 0] eq "via"} {
      lassign $box - via x y
      foreach part [$via getBoxes] {
        lappend parts [list [$part getTechLayer] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                         [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
      }
    } else {
      lappend parts $box
    }
  }
  set nearest {}
  foreach part $parts {
    set layer [lindex $part 0]
    if {[$layer getName] ni {M1 M2 M3 M4 V1 V2 V3}} continue
    if {[$layer getType] eq "CUT"} {
      odb::dbObstruction_create $::block {*}$part
      continue
    }
    lassign $part - x1 y1 x2 y2
    set distance {}
    foreach iterm $fresh {
      set box [$iterm getBBox]
      set dx [expr {max(0, max($x1 - [$box xMax], [$box xMin] - $x2))}]
      set dy [expr {max(0, max($y1 - [$box yMax], [$box yMin] - $y2))}]
      if {$distance eq "" || $dx + $dy < $distance} {
        set distance [expr {$dx + $dy}]
      }
    }
    lappend nearest [list $distance $part]
  }
  set nearest [lsort -integer -index 0 $nearest]
  set reach [expr {[lindex $nearest 0 0] + $::anchor_reach}]
  foreach entry $nearest {
    if {[lindex $entry 0] > $reach} break
    odb::dbBox_create $bpin {*}[lindex $entry 1]
    incr count
  }
  $bpin setPlacementStatus FIRM
  odb::dbWire_destroy [$net getWire]
  return $count
}

# ============================================================================
# Frozen nets
# ============================================================================

set shapes 0
set frozen 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $targets} continue
  incr shapes [freeze $net]
  $net setSpecial
  incr frozen
}
puts "hold: $frozen nets frozen with $shapes shapes"

# ============================================================================
# Changed nets
# ============================================================================

# Old wire shapes within this distance of the nearest one serve as the
# target of a net's new pins, in database units
set anchor_reach 2000

foreach name $targets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hold: no net $name"
  }
  if {$name in $new || [$net getWire] eq "NULL"} {
    puts "hold: $name routed whole, [llength [$net getITerms]] pins"
    continue
  }
  if {[llength [$net getBTerms]]} {
    error "hold: port net $name gains a pin"
  }
  set joined [dict get $joins $name]
  set fresh {}
  foreach iterm [$net getITerms] {
    if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $joined} {
      lappend fresh $iterm
    } else {
      $iterm disconnect
    }
  }
  if {![llength $fresh]} {
    error "hold: $name has no new pin"
  }
  puts "hold: $name joins its old wires ([anchor $net $fresh] shapes) from [llength $fresh] new pins"
}

# ============================================================================
# Places to keep clear
# ============================================================================

# Markers of an earlier round between a new wire and a frozen one. The
# router checks frozen special wires for spacing only, so end-of-line and
# corner rules against them show up in the full check alone.
set margin 40
set places 0
if {[file exists $::env(HOLD_AVOID)]} {
  set file [open $::env(HOLD_AVOID) r]
  foreach line [split [read $file] \n] {
    if {[llength $line] < 5} continue
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    incr places
  }
  close $file
}
puts "hold: $places places kept clear"

# ============================================================================
# Routing below M5
# ============================================================================

set_routing_layers -signal M2-M4
global_route -allow_congestion -verbose
detailed_route -verbose 1
write_def $::env(HOLD_ROUTES_DEF)
