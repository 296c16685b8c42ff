# ============================================================================
# eco.tcl
# Setup, hold and routing repair on the routed database
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# The constraints are read again on extracted wires, so that port budgets
# count from the register whose arrival is nearest the mean as sign-off
# finds it; read before the wires, the reference was another register, and
# a top port path read 12 ps better than at sign-off.
extract_routed $results/eco.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
references_by_corner
report_corners eco_before

# Setup keeps 5 ps in hand, about what sign-off's extraction read worse.
# Paths under that at either corner, pins over their slew, load or fanout
# limits, and rule markers call for repair.
set setup_margin 5
set failing [expr {[llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1]] +
                   [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1]]}]

# The functional mode holds scan_en at 0, which hides the slew of its tree,
# while sign-off holds that tree to the limits in both modes. The case is
# lifted for the electrical count and its repair.
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
drt::check_drc -output_file $reports/eco_check.rpt -marker_name eco_check
set markers [$block findMarkerCategory eco_check]
puts "eco: failing paths $failing, electrical $electrical, rule markers [$markers getMarkerCount]"

# Cells that the markers name
proc marked_cells {category} {
  set cells {}
  foreach marker [$category getAllMarkers] {
    foreach source [$marker getSources] {
      if {[$source getTypeName] eq "dbInst"} {
        lappend cells $source
      }
    }
  }
  lsort -unique $cells
}

# Threshold swaps keep every cell's outline, so they go first. A full repair
# follows where few ends still fail. Where many input ports miss their
# budget, as in the loop partition, those paths are set aside for the full
# repair, which then serves only the paths that start at registers; the
# exception is taken off again afterwards. A full repair of the loop
# partition's 235 ends had resized some 1,500 cells and left the router over
# 2,000 markers over the SRAMs.
proc repair_setup_hold {setup_margin options} {
  set full_repair_ends 50
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin {*}$options
  set late   [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]]
  set inside [llength [find_timing_paths -from [all_registers] -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]]
  puts "eco: after threshold swaps $late failing ends, $inside from registers"
  if {$late <= $full_repair_ends} {
    repair_timing -setup -setup_margin $setup_margin {*}$options
  } elseif {$inside && $inside <= $full_repair_ends} {
    set_false_path -setup -from [all_inputs]
    repair_timing -setup -setup_margin $setup_margin {*}$options
    unset_path_exceptions -setup -from [all_inputs]
  }
  repair_timing -hold -hold_margin 0 {*}$options

  # Input port paths that still miss setup run through hold buffers, which
  # the repair leaves as they are. Each such buffer takes the low threshold
  # flavour of its cell, in the same outline, where its end keeps 8 ps of
  # hold at the fast corner and gains setup.
  set hold_keep 8
  set swapped {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || [get_property $end slack_max] >= $setup_margin} continue
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {[dict exists $swapped $name] || ![regexp {^(HB\d+xp67_ASAP7_75t_)R$} $cell -> stem]} continue
      set before [get_property $end slack_max]
      replace_cell $name ${stem}L
      if {[get_property $end slack_min] < $hold_keep || [get_property $end slack_max] <= $before} {
        replace_cell $name $cell
      } else {
        dict set swapped $name $cell
      }
    }
  }
  puts "eco: [dict size $swapped] hold buffers to the low threshold flavour"
}

# Repaired cells are placed legally; only the nets they touch are routed
# again, and the router resumes from the wires that remain. The router's own
# options that keep other cells in place come from the tool settings.
set options [expr {[info exists ::env(ROUTED_REPAIR_OPTIONS)] ? $::env(ROUTED_REPAIR_OPTIONS) : {}}]
if {$failing || $electrical || [$markers getMarkerCount]} {
  global_route -start_incremental
  # Slew and load keep 5% in hand, since sign-off's extraction read up to 2%
  # more slew than this one.
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports scan_en]
  if {$failing} {
    repair_setup_hold $setup_margin $options
  }

  # A marker that the router left is a pin it could not reach cleanly. The
  # cell is mirrored in its row, which moves its pins against the tracks,
  # and the nets on its pins lose their wires.
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  foreach inst [marked_cells $markers] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setOrient [dict get $mirror [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: mirrored [$inst getName]"
  }

  # The nets that a marker names lose their wires too, since a marker
  # between a net and a block names no cell that could move.
  foreach marker [$markers getAllMarkers] {
    foreach source [$marker getSources] {
      if {[$source getTypeName] eq "dbNet" && ![$source isSpecial] && [$source getWire] ne "NULL"} {
        odb::dbWire_destroy [$source getWire]
        puts "eco: unrouted [$source getName]"
      }
    }
  }

  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

  extract_routed $results/eco.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  references_by_corner
  report_corners eco

  # The changed cells' nets are routed anew, and their new wires can take a
  # few ps from paths that met the margin on the old ones (R19: the loop
  # partition went from +5.0 to -5.6 ps at tap output ports). Up to two more
  # rounds repair what is still short, each touching only those paths.
  for {set round 2} {$round <= 3} {incr round} {
    set short [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]]
    set early [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1]]
    if {!$short && !$early} break
    puts "eco: round $round, $short ends short of the setup margin, [expr {$early ? {hold short} : {hold met}}]"
    global_route -start_incremental
    repair_setup_hold $setup_margin $options
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    extract_routed $results/eco.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    references_by_corner
    report_corners eco_round$round
  }
} else {
  set_case_analysis 0 [get_ports scan_en]
}

report_stage eco
write_db $::env(STAGE_OUT)
