# ============================================================================
# extract.tcl
# Routed parasitics for the timing figures
# ============================================================================

# The router's own extraction reads 7 to 9% more wire capacitance than
# OpenROAD's on the same layout and rules, which cost the loop partition
# 6 ps of setup against sign-off. The figures therefore take their
# parasitics from OpenROAD on the final DEF, as sign-off does. The kit has one
# set of rules, so every corner reads the same file.
set flow_dir [file dirname [file normalize [info script]]]
set results  $::env(RESULTS_DIR)
source $flow_dir/settings/asap7.tcl

set sources [open $results/final.sources]
foreach {kind path} [read $sources] {
  if {$kind eq "lef"} {
    read_lef $path
  }
}
close $sources

# One library sets the units of the platform's via resistances, which the
# technology LEF lacks.
read_liberty [lindex $LIB_FILES 0]
read_def $results/final.def
source $PLATFORM_DIR/setRC.tcl

define_process_corner -ext_model_index 0 $RCX_RULES
extract_parasitics -ext_model_file $RCX_RULES
write_spef $results/final.rcx.spef
