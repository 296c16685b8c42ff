# ============================================================================
# abstract.tcl
# Placed partition as a block for the top
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_ss $results/${design}_ss.lib
