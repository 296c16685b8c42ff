# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Rows
# ============================================================================

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                     [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# The nearest point on a row, kept a cluster's width inside the row's ends
proc snap_to_row {x y} {
  global rows
  set best ""
  set best_distance 1e12
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set inner_x0 [expr {min($x0 + 2.0, ($x0 + $x1) / 2.0)}]
    set inner_x1 [expr {max($x1 - 4.0, ($x0 + $x1) / 2.0)}]
    set sx [expr {min(max($x, $inner_x0), $inner_x1)}]
    set distance [expr {hypot($sx - $x, $y0 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $sx $y0]
    }
  }
  return $best
}

# ============================================================================
# Cluster sites
# ============================================================================

# Grid: the core cut into cells of at most SPARE_PITCH, one cluster at the
# middle of each, moved to the nearest row. A site within half a pitch of an
# earlier one is dropped, which thins the grid in a top's narrow strips.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $SPARE_PITCH))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $SPARE_PITCH))}]
set step_x  [expr {($core_x1 - $core_x0) / $columns}]
set step_y  [expr {($core_y1 - $core_y0) / $lines}]

set sites {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $step_y}]
    lassign [snap_to_row $x $y] sx sy
    set near 0
    foreach site $sites {
      if {hypot([lindex $site 1] - $sx, [lindex $site 2] - $sy) < $SPARE_PITCH / 2.0} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend sites [list grid $sx $sy]
    }
  }
}
set grid_sites [llength $sites]

# Regions: the registers that match a region's patterns, sorted along their
# longer spread and cut into slices of equal count, one cluster at each
# slice's centroid.
foreach {region count patterns} $SPARE_REGIONS {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        break
      }
    }
  }
  if {[llength $points] < $count} {
    error "spares: region $region matches [llength $points] cells, fewer than its $count clusters"
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
  set total [llength $sorted]
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $sorted [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
    lassign [snap_to_row $cx $cy] sx sy
    lappend sites [list $region $sx $sy]
  }
}

# ============================================================================
# Clusters
# ============================================================================

# Fenced groups whose region holds a site, so that legal placement keeps the
# cluster inside the fence
proc group_at {x y} {
  global block dbu
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in {CLK SE SI}} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: $master has no output"
}

set clock_nets(clk)      [[$block findBTerm clk] getNet]
set clock_nets(ring_clk) [[$block findBTerm ring_clk] getNet]
set scan_enable          [[$block findBTerm scan_en] getNet]
set tie_master           [$db findMaster $SPARE_TIE]
set tie_pin              [output_pin $tie_master]
set row_height_dbu       [expr {round($ROW_HEIGHT * $dbu)}]

set index  [dict create]
set placed {}
set spare_cells 0
set spare_area  0.0
foreach site $sites {
  lassign $site region x y
  set number [expr {[dict exists $index $region] ? [dict get $index $region] : 0}]
  dict set index $region [expr {$number + 1}]
  set prefix spare_${region}_$number
  set clock [expr {$region eq "ring" ? "ring_clk" : "clk"}]
  set group [group_at $x $y]
  lappend placed [format "%-20s %8.2f %8.2f  %s" $prefix $x $y $clock]

  # Cells side by side in rows of about 4 um from the site up
  set cells {}
  set k 0
  set offset_x 0
  set offset_y 0
  foreach {master_name count} $SPARE_CELLS {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $block $master ${prefix}_$k] $offset_x $offset_y
      incr k
      incr offset_x [$master getWidth]
      if {$offset_x > 4 * $dbu} {
        set offset_x 0
        incr offset_y $row_height_dbu
      }
    }
  }

  # Inputs held low by the cluster's own ties, SPARE_TIE_FANOUT each. A net
  # named as its cell stops netlist readers, so the tie nets end in _low.
  set loads {}
  foreach {inst dx dy} $cells {
    set master [$inst getMaster]
    foreach pin [input_pins $master] {
      lappend loads [$inst findITerm $pin]
    }
  }
  set ties [expr {int(ceil(double([llength $loads]) / $SPARE_TIE_FANOUT))}]
  for {set t 0} {$t < $ties} {incr t} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$t]
    set net [odb::dbNet_create $block ${prefix}_low$t]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $loads [expr {$t * $SPARE_TIE_FANOUT}] [expr {($t + 1) * $SPARE_TIE_FANOUT - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie $offset_x $offset_y
    incr offset_x [$tie_master getWidth]
  }

  # Flops on their domain's clock and the scan enable, stitched with the
  # others; gates and ties kept from repair. A spare flop stays free, since
  # the tree builder stops at a flop that is kept.
  foreach {inst dx dy} $cells {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      foreach {pin net} [list CLK $clock_nets($clock) SE $scan_enable] {
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch $kept
      }
    } else {
      $inst setDoNotTouch 1
    }
    $inst setLocation [expr {round($x * $dbu) + $dx}] [expr {round($y * $dbu) + $dy}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
global_connect

# ============================================================================
# Report
# ============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $reports/spares.txt w]
puts $report [format "grid clusters   %d (pitch %.1f um, %d x %d)" $grid_sites $SPARE_PITCH $columns $lines]
dict for {region count} $index {
  puts $report [format "%-15s %d" $region $count]
}
puts $report [format "spare cells     %d, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $report [join $placed \n]
close $report
puts [exec cat $reports/spares.txt]

estimate_parasitics -placement
report_stage spares
write_db $::env(STAGE_OUT)
