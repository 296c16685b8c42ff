# ============================================================================
# hold_load.tcl
# Spliced layout of the frequency hold change into a database
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow open.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $SRAM_LEF] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
read_constraints
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join [lsort $CLOCK_LAYERS] -]

set block [ord::get_db_block]

# ============================================================================
# Checks
# ============================================================================

drt::check_drc -output_file $reports/hold_drc.rpt -marker_name hold_check
set markers [[$block findMarkerCategory hold_check] getMarkerCount]
puts "hold: rule markers $markers"
if {$markers > 0} {
  error "hold: $markers rule markers after the splice"
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    error "hold: [$net getName] has no wires"
  }
}

# ============================================================================
# Figures
# ============================================================================

extract_routed $results/hold.spef
report_corners hold
report_stage hold

write_db $::env(STAGE_OUT)
