# ============================================================================
# macros.tcl
# Macros and partitions placed by name
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# The one macro instance whose name matches a pattern
proc macro_named {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

switch $design {
  cpr_loop {
    # ========================================================================
    # SRAMs at the ends of the band, flush with the north edge
    # ========================================================================

    # Those that face east fill the west end from the edge in, those that
    # face west the east end; the outer SRAM of each end keeps a pin channel.
    set west {}
    set east {}
    foreach {pattern orientation} $MACRO_ORDER {
      if {$orientation eq "MY"} {
        lappend west [macro_named $pattern]
      } else {
        set east [linsert $east 0 [macro_named $pattern]]
      }
    }

    set x [expr {ceil($CORE_MARGIN / $WIDTH_STEP) * $WIDTH_STEP}]
    foreach inst $west {
      lassign [size_of $inst] width height
      place_macro -macro_name [$inst getName] -location [list $x [expr {$die_height - $height}]] -orientation MY
      set x [expr {ceil(($x + $width + $MACRO_PIN_CHANNEL) / $WIDTH_STEP) * $WIDTH_STEP}]
    }

    set x [expr {$die_width - $CORE_MARGIN}]
    foreach inst $east {
      lassign [size_of $inst] width height
      set x [expr {floor(($x - $width) / $WIDTH_STEP) * $WIDTH_STEP}]
      place_macro -macro_name [$inst getName] -location [list $x [expr {$die_height - $height}]] -orientation R0
      set x [expr {$x - $MACRO_PIN_CHANNEL}]
    }
  }
  cpr_top {
    # ========================================================================
    # Partitions
    # ========================================================================

    # North row in R0 and south row in MX, so every lane group's loop pins
    # face the band; the band is centred between the rows. Both strips keep
    # their width, and the channel between the columns takes the rest.
    set north [macro_named u_lane_group_0]
    lassign [size_of $north] group_width group_height
    lassign [size_of [macro_named u_loop]] loop_width loop_height
    set edge [expr {($die_height - 2 * $group_height - $loop_height - 2 * $CHANNEL_WIDTH) / 2}]

    set west_x  [snap $STRIP_WIDTH $WIDTH_STEP]
    set east_x  [snap [expr {$die_width - $STRIP_WIDTH - $group_width}] $WIDTH_STEP]
    set south_y [snap $edge $HEIGHT_STEP]
    set loop_y  [snap [expr {$edge + $group_height + $CHANNEL_WIDTH}] $HEIGHT_STEP]
    set north_y [snap [expr {$edge + $group_height + 2 * $CHANNEL_WIDTH + $loop_height}] $HEIGHT_STEP]
    set loop_x  [snap [expr {($die_width - $loop_width) / 2}] $WIDTH_STEP]

    place_macro -macro_name u_lane_group_0 -location [list $west_x $north_y] -orientation R0
    place_macro -macro_name u_lane_group_1 -location [list $east_x $north_y] -orientation R0
    place_macro -macro_name u_lane_group_2 -location [list $west_x $south_y] -orientation MX
    place_macro -macro_name u_lane_group_3 -location [list $east_x $south_y] -orientation MX
    place_macro -macro_name u_loop         -location [list $loop_x $loop_y]  -orientation R0

    # ========================================================================
    # Control logic
    # ========================================================================

    # The registers of the grant queue, scheduler, pilot generator and resets
    # stay at the west end of the middle row, beside the loop partition's
    # burst_ and desc_ pins; their logic follows them.
    set region [odb::dbRegion_create $block control]
    $region setRegionType INCLUSIVE
    # The middle-row box keeps CONTROL_BOX_MARGIN off the channels above and
    # below, where the supply is weakest: R11, with the box the band's full
    # height, gathered the control logic's clock leaves at its north-east
    # corner and dropped 12.2 mV there.
    odb::dbBox_create $region \
      [expr {round($CORE_MARGIN * $dbu)}] [expr {round(($loop_y + $CONTROL_BOX_MARGIN) * $dbu)}] \
      [expr {round(($loop_x - $MACRO_HALO_X) * $dbu)}] [expr {round(($loop_y + $loop_height - $CONTROL_BOX_MARGIN) * $dbu)}]
    # The grant queue's input stage meets the grant pins' late arrival with
    # only a compare, so the region also takes the top of the ingress strip
    # below the grant pins at the north-west corner.
    odb::dbBox_create $region \
      [expr {round($CORE_MARGIN * $dbu)}] [expr {round(($die_height - $GRANT_BOX_HEIGHT - $CORE_MARGIN) * $dbu)}] \
      [expr {round(($west_x - $MACRO_HALO_X) * $dbu)}] [expr {round(($die_height - $CORE_MARGIN) * $dbu)}]
    set group [odb::dbGroup_create $region control]
    set members 0
    foreach inst [$block getInsts] {
      foreach pattern $CONTROL_REGISTERS {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    puts "control region: $members registers"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "%-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

report_stage macros
write_db $::env(STAGE_OUT)
