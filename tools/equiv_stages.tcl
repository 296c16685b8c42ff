# ============================================================================
# equiv_stages.tcl
# Flow synthesis rerun that keeps its inner stages
# ============================================================================

# Words: stages folder, then the words of synth.tcl
set stages_dir [lindex $argv 0]
set argv       [lrange $argv 1 end]

# The flow's own script runs unchanged, with each synthesize call also
# writing the stages that guide the equivalence check. The same inputs give
# the same netlist at any thread count, so the stages describe the flow's
# netlist; the check believes nothing in them either way.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages_dir
}

source tools/synth.tcl
