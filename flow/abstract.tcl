# ============================================================================
# abstract.tcl
# Routed partition as a block for the top, one corner
# ============================================================================

# Each corner's view is written in a session of its own, since a session
# with several corners gives every view the slow clock-to-output.
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

read_spef -corner $corners $results/final.spef
report_corners view

# The layers in use are closed over the outline. In the loop partition the
# core ends on the north edge, and the supply stripes that cover the last
# rail's vias reach 0.023 um past it; a closed obstruction then reached past
# the edge as well and covered the north pins, which the top's router could
# not reach (3,071 markers). A partition with shapes past its outline keeps
# its real shapes within a micron of the edge instead. The lane group keeps
# the closed form: with the edge shapes, its pins met the top's wires at
# minimum spacing (12 markers).
set block [ord::get_db_block]
set die   [$block getDieArea]
set past  0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set past 1
      }
    }
  }
}
if {$corners eq "ss"} {
  if {$past} {
    write_abstract_lef -edge_detail 1.0 $results/$design.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
  }
}
write_timing_model -corner $corners -library_name ${design}_$corners $results/${design}_$corners.lib
