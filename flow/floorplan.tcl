# ============================================================================
# floorplan.tcl
# Outline from the measured cell area, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
if {$design eq "cpr_loop"} {
  foreach lef $SRAM_LEF {
    read_lef $lef
  }
}
if {$design eq "cpr_top"} {
  foreach block $BLOCKS {
    read_lef $results/../$block/$block.lef
  }
}

read_verilog $results/synth.v
link_design $design
read_constraints

# ============================================================================
# Cell area as placed
# ============================================================================

# Flops count with the area of their scan twin, since the swap follows.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $name -> flop flavour] && [dict exists $SCAN_FLOP_MAP $flop]} {
    set master [$db findMaster [dict get $SCAN_FLOP_MAP $flop]_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Taps in the rows of a core
proc tap_area {width height} {
  global ROW_HEIGHT TAP_DISTANCE db TAP_CELL_NAME dbu
  set master [$db findMaster $TAP_CELL_NAME]
  set each   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  expr {($height / $ROW_HEIGHT) * ($width / $TAP_DISTANCE + 2) * $each}
}

# ============================================================================
# Outline
# ============================================================================

set margin $CORE_MARGIN

switch $design {
  cpr_lane_group {
    # Four lane groups, the loop band, channels and margins make a top of
    # TOP_ASPECT, so the core width follows the core height:
    #   core_width = TOP_ASPECT * core_height + offset
    set a      $TOP_ASPECT
    set offset [expr {($a * ($LOOP_HEIGHT + 2 * $CHANNEL_WIDTH + 2 * $EDGE_MARGIN) - $CHANNEL_WIDTH - 2 * $STRIP_WIDTH) / 2 + (2 * $a - 2) * $margin}]
    set used   [expr {$cell_area * $PLACE_GROWTH}]
    foreach pass {1 2} {
      set area        [expr {$used / ($CORE_UTILIZATION / 100.0)}]
      set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $a * $area)) / (2 * $a)}]
      set core_height [snap $core_height $HEIGHT_STEP]
      set core_width  [snap [expr {$area / $core_height}] $WIDTH_STEP]
      set used        [expr {$cell_area * $PLACE_GROWTH + [tap_area $core_width $core_height]}]
    }
    set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    set die  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  }
  cpr_loop {
    # A band of fixed height whose north core edge is the die edge, so the
    # SRAMs stand flush with it; the width carries the area.
    set core_height [expr {$LOOP_HEIGHT - $margin}]
    set used        [expr {$cell_area * $PLACE_GROWTH + $macro_area}]
    foreach pass {1 2} {
      set area       [expr {$used / ($CORE_UTILIZATION / 100.0)}]
      set core_width [snap [expr {$area / $core_height}] $WIDTH_STEP]
      set used       [expr {$cell_area * $PLACE_GROWTH + $macro_area + [tap_area $core_width $core_height]}]
    }
    set core [list $margin $margin [expr {$margin + $core_width}] $LOOP_HEIGHT]
    set die  [list 0 0 [expr {$core_width + 2 * $margin}] $LOOP_HEIGHT]
  }
  cpr_top {
    # Two columns of lane groups with the ingress and egress strips give the
    # width; the height follows from the aspect, and the north and south
    # margins take what the rows, the band and the channels leave.
    set lane_group [$db findMaster cpr_lane_group]
    set loop       [$db findMaster cpr_loop]
    set group_width  [expr {double([$lane_group getWidth]) / $dbu}]
    set group_height [expr {double([$lane_group getHeight]) / $dbu}]
    set loop_height  [expr {double([$loop getHeight]) / $dbu}]
    # The height snaps down, so the channel between the columns can only
    # narrow from its plan.
    set width  [expr {2 * $group_width + $CHANNEL_WIDTH + 2 * $STRIP_WIDTH}]
    set height [expr {floor($width / $TOP_ASPECT / $HEIGHT_STEP) * $HEIGHT_STEP}]
    set width  [expr {$height * $TOP_ASPECT}]
    set edge   [expr {($height - 2 * $group_height - $loop_height - 2 * $CHANNEL_WIDTH) / 2}]
    if {$edge < $EDGE_MARGIN} {
      error [format "top margin %.2f um is under %.2f um: the lane groups are too tall for the plan" $edge $EDGE_MARGIN]
    }
    set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
    set die  [list 0 0 $width $height]
    set used [expr {$cell_area + $macro_area}]
  }
}

initialize_floorplan -site $PLACE_SITE -die_area $die -core_area $core
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

lassign $die x0 y0 x1 y1
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
puts [format "die %.3f x %.3f um, planned utilization %.1f%%" $x1 $y1 [expr {100.0 * $used / $core_area}]]

# The loop partition faces its lane group pins to this outline.
if {$design eq "cpr_lane_group"} {
  set outline [open $results/outline.tcl w]
  puts $outline [format "set LANE_GROUP_WIDTH  %.3f" $x1]
  puts $outline [format "set LANE_GROUP_HEIGHT %.3f" $y1]
  close $outline
}

report_stage floorplan
write_db $::env(STAGE_OUT)
