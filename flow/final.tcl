# ============================================================================
# final.tcl
# Fill, checks, final database and parasitics
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

drt::check_drc -output_file $reports/final_drc.rpt -marker_name final_check
set markers [[$block findMarkerCategory final_check] getMarkerCount]
puts "final: rule markers $markers"
check_antennas -report_file $reports/final_antenna.rpt

# ============================================================================
# Outputs
# ============================================================================

# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $::env(STAGE_OUT)
write_def $results/final.def
write_verilog $results/final.v

# ============================================================================
# Parasitics and cells
# ============================================================================

# The parasitics serve the views and the hand-off. The routed figures come
# from flow/timing.tcl, one corner a session.
extract_routed $results/final.spef
report_cell_usage > $reports/final.cells.rpt

# ============================================================================
# Layout sources
# ============================================================================

# Technology, LEF and GDS files that the stream to GDS reads with the DEF
set sources [open $results/final.sources w]
puts $sources "technology $LAYER_MAP"
foreach lef [concat [list $TECH_LEF] $SC_LEF] {
  puts $sources "lef $lef"
}
if {$design eq "cpr_loop"} {
  foreach lef $SRAM_LEF {
    puts $sources "lef $lef"
  }
}
if {$design eq "cpr_top"} {
  foreach block $BLOCKS {
    puts $sources "lef [file normalize $results/../$block/$block.lef]"
  }
}
foreach gds $SC_GDS {
  puts $sources "gds $gds"
}
if {$design eq "cpr_top"} {
  foreach block $BLOCKS {
    puts $sources "gds [file normalize $results/../$block/final.gds]"
  }
}
close $sources
