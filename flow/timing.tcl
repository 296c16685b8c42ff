# ============================================================================
# timing.tcl
# Routed figures and worst paths, one corner
# ============================================================================

# Each corner is timed in a session of its own, as at sign-off, so that the
# port budgets count from the register nearest this corner's mean arrival.
# Both corners in one session took one register for both, which read the
# lane group's SS setup and the top's FF hold each 1 ps worse.
set corner  $::env(TIMING_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set spef  $results/final.rcx.spef

# The constraints are read again on the extracted wires, which place the
# reference register, and the parasitics once more after them, since the
# port loads that the constraints set are timed wrongly until then.
read_spef -corner $corner $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# ============================================================================
# Annotation
# ============================================================================

# A net that the file misses would be timed on estimates without a word.
# Every driver left unannotated that has a load is listed, one a line.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+ } $annotation] != 2} {
  error "timing: unread annotation report"
}
set missing [open $reports/final_$corner.parasitics.rpt w]
set section ""
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {$line eq "" || $section eq ""} continue
  set name [string map {\\ {}} $line]
  set pin  [$block findITerm $name]
  if {$pin eq "NULL"} {
    set pin [$block findBTerm $name]
  }
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  if {$section eq "partial" || $pin eq "NULL" ||
      ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    puts $missing "$section $name"
  }
}
close $missing

# ============================================================================
# Figures
# ============================================================================

report_corners final_$corner
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_$corner.electrical.rpt
report_stage final_$corner
