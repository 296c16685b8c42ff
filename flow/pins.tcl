# ============================================================================
# pins.tcl
# Pins by interface on the edges that face their partners
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# ============================================================================
# Tracks along each edge
# ============================================================================

# North and south pins stand on a vertical layer, east and west pins on a
# horizontal one. A track is free unless a supply strap or a macro on that
# layer reaches the edge there.
proc edge_layer {side} {
  global PIN_LAYER_SIDE PIN_LAYER_END
  expr {$side in {north south} ? $PIN_LAYER_END : $PIN_LAYER_SIDE}
}

proc edge_tracks {side} {
  global block tech dbu die_x0 die_y0 die_x1 die_y1
  set layer [$tech findLayer [edge_layer $side]]
  set grid  [$block findTrackGrid $layer]
  if {$side in {north south}} {
    set coordinates [$grid getGridX]
    set low $die_x0
    set high $die_x1
  } else {
    set coordinates [$grid getGridY]
    set low $die_y0
    set high $die_y1
  }

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$side in {north south}} {
          lappend blocked [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
        } else {
          lappend blocked [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
        }
      }
    }
  }

  # Keep 1 um clear of the corners and 0.1 um clear of a strap.
  set free {}
  foreach coordinate $coordinates {
    set at [expr {double($coordinate) / $dbu}]
    if {$at < $low + 1.0 || $at > $high - 1.0} continue
    set clear 1
    foreach {from to} $blocked {
      if {$at > $from - 0.1 && $at < $to + 0.1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $at
    }
  }
  return $free
}

foreach side {north south east west} {
  set tracks($side) [edge_tracks $side]
  set taken($side)  {}
}

# ============================================================================
# Placing
# ============================================================================

# One pin on the free track nearest to a place along the edge, at least one
# pin pitch from the pins already there. Tracks are at least 0.036 um apart,
# so four tracks either side cover any pin pitch under 0.144 um. A wider
# clearance, where given, is kept from every pin already on that edge.
proc place_near {name side at {clearance ""}} {
  global tracks taken die_x0 die_y0 die_x1 die_y1 PIN_PITCH_END
  set coordinates $tracks($side)
  set count [llength $coordinates]
  set nearest [lsearch -sorted -real -bisect $coordinates $at]
  set best ""
  for {set step 0} {$step < $count && $best eq ""} {incr step} {
    foreach index [list [expr {$nearest - $step}] [expr {$nearest + 1 + $step}]] {
      if {$index < 0 || $index >= $count} continue
      set track [lindex $coordinates $index]
      set clear 1
      for {set other [expr {$index - 4}]} {$other <= $index + 4} {incr other} {
        if {[dict exists $taken($side) $other] && abs([lindex $coordinates $other] - $track) < $PIN_PITCH_END - 0.001} {
          set clear 0
        }
      }
      if {$clear && $clearance ne ""} {
        foreach other [dict keys $taken($side)] {
          if {abs([lindex $coordinates $other] - $track) < $clearance} {
            set clear 0
            break
          }
        }
      }
      if {$clear && ($best eq "" || abs($track - $at) < abs([lindex $coordinates $best] - $at))} {
        set best $index
      }
    }
  }
  if {$best eq ""} {
    error "no free track for $name on the $side edge"
  }
  dict set taken($side) $best 1
  set best [lindex $coordinates $best]
  switch $side {
    north { set location [list $best $die_y1] }
    south { set location [list $best $die_y0] }
    east  { set location [list $die_x1 $best] }
    west  { set location [list $die_x0 $best] }
  }
  place_pin -pin_name $name -layer [edge_layer $side] -location $location -force_to_die_boundary
}

# Ports whose names match any of the patterns, in a fixed order
proc ports_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# A packed row of pins centred on a share of the edge
proc place_row {names side share {clearance ""}} {
  global PIN_PITCH_END die_x0 die_y0 die_x1 die_y1
  if {$side in {north south}} {
    set centre [expr {$die_x0 + $share * ($die_x1 - $die_x0)}]
  } else {
    set centre [expr {$die_y0 + $share * ($die_y1 - $die_y0)}]
  }
  set start [expr {$centre - ([llength $names] - 1) * $PIN_PITCH_END / 2}]
  set index 0
  foreach name $names {
    place_near $name $side [expr {$start + $index * $PIN_PITCH_END}] $clearance
    incr index
  }
}

# Pins spread evenly along the whole edge, the first at the low end
proc place_spread {names side} {
  global die_x0 die_y0 die_x1 die_y1
  if {$side in {north south}} {
    set low $die_x0
    set high $die_x1
  } else {
    set low $die_y0
    set high $die_y1
  }
  set step  [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    place_near $name $side [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

# ============================================================================
# Interfaces
# ============================================================================

# Loop partition: each lane group's pins straight across the channel from
# the middle of that group's edge. The order strips the group number, so both
# sides of a crossing run in the same order.
if {[info exists PIN_GROUPS]} {
  source $results/../cpr_lane_group/outline.tcl
  set width [expr {$die_x1 - $die_x0}]
  set west  [expr {($width - $LANE_GROUP_WIDTH - $CHANNEL_WIDTH) / 2 / $width}]
  set east  [expr {($width + $LANE_GROUP_WIDTH + $CHANNEL_WIDTH) / 2 / $width}]
  foreach {group side patterns} $PIN_GROUPS {
    set names [ports_matching $patterns]
    set keyed [lmap name $names { list [regsub {^(tap|grad)[0-9]_} $name {\1_}] $name }]
    set names [lmap pair [lsort -dictionary -index 0 $keyed] { lindex $pair 1 }]
    place_row $names $side [expr {$group % 2 ? $east : $west}]
  }
}

# Settings give each interface an edge and either a share of the edge for a
# packed row or "spread"; "from_north" spreads from the north end down.
foreach {side where patterns} $PIN_SIDES {
  set names [ports_matching $patterns]
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  switch $where {
    spread     { place_spread $names $side }
    from_north { place_spread [lreverse $names] $side }
    default    { place_row $names $side $where }
  }
}

# Scan chains of a partition: each clk chain takes an equal slice of the
# width, in and out at the slice's quarters; the ring_clk chain sits beside
# the ring pins. Where the settings give SCAN_PIN_CLEARANCE, each scan pin
# keeps that distance from every other pin.
if {[info exists SCAN_RING_PINS]} {
  set scan_clearance [expr {[info exists SCAN_PIN_CLEARANCE] ? $SCAN_PIN_CLEARANCE : ""}]
  set clk_chains [llength [lsearch -all -exact $SCAN_CHAIN_CLOCKS clk]]
  set slice 0
  set chain 0
  foreach clock $SCAN_CHAIN_CLOCKS {
    if {$clock eq "clk"} {
      place_near scan_in\[$chain\]  north [expr {$die_x0 + ($slice + 0.25) / $clk_chains * ($die_x1 - $die_x0)}] $scan_clearance
      place_near scan_out\[$chain\] north [expr {$die_x0 + ($slice + 0.75) / $clk_chains * ($die_x1 - $die_x0)}] $scan_clearance
      incr slice
    } else {
      place_row [list scan_in\[$chain\] scan_out\[$chain\]] north $SCAN_RING_PINS $scan_clearance
    }
    incr chain
  }
}

# Every port has its pin.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$bterm getName] has no pin"
  }
}

write_pin_placement $reports/pins.txt
report_stage pins
write_db $::env(STAGE_OUT)
