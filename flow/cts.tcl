# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair at both corners
# ============================================================================

set corners {ss ff}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================

# Each SRAM's clock comes from its own clock gate, whose weakest size gives
# the pin a slow edge. A buffer just outside the SRAM, beside the pin, drives
# it; the gate stays a sink of the register tree, and the tree counts the
# delay behind it.
set dbu [$block getDbUnitsPerMicron]
if {[info exists MACRO_CLOCK_PIN]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $MACRO_CLOCK_PIN]
    set pin_box  [$pin getBBox]
    set inst_box [$inst getBBox]
    set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    if {[$pin_box xMin] + [$pin_box xMax] < [$inst_box xMin] + [$inst_box xMax]} {
      set x [expr {double([$inst_box xMin]) / $dbu - $MACRO_CLOCK_OFFSET}]
    } else {
      set x [expr {double([$inst_box xMax]) / $dbu + $MACRO_CLOCK_OFFSET}]
    }
    # New names keep to letters, digits and underscores, since an escaped
    # bracket of the SRAM's name breaks the SPEF that sign-off reads.
    set name  [$inst getName]
    set plain [regsub -all {[^A-Za-z0-9_]+} $name _]
    set buffer [insert_buffer \
      -buffer_cell $MACRO_CLOCK_BUFFER \
      -load_pins   [get_pins $name/$MACRO_CLOCK_PIN] \
      -location    [list $x $y] \
      -buffer_name ${plain}_clock_buffer \
      -net_name    ${plain}_clock]
    set_dont_touch $buffer
    puts [format "macro clock buffer %s at %.2f %.2f" [get_full_name $buffer] $x $y]
  }
  detailed_placement
}

# ============================================================================
# Trees
# ============================================================================

# One tree for each clock port, from the port's net. Clock wires are
# estimated on the trunk layers from here on.
set_wire_rc -clock -layers $CLOCK_LAYERS
estimate_parasitics -placement

set clock_nets {}
foreach clock {clk ring_clk} {
  lappend clock_nets [[[$block findBTerm $clock] getNet] getName]
}

clock_tree_synthesis \
  -clk_nets                     $clock_nets \
  -buf_list                     $CTS_BUFFERS \
  -root_buf                     $CTS_ROOT_BUFFER \
  -max_skew                     $CTS_MAX_SKEW \
  -max_slew                     $CTS_MAX_SLEW \
  -sink_clustering_size         $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join [lsort $CLOCK_LAYERS] -]
estimate_parasitics -placement

report_clock_latency
report_clock_skew
report_corners cts_tree

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_corners cts
report_stage cts
write_db $::env(STAGE_OUT)
