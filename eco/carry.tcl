# ============================================================================
# carry.tcl
# Unchanged level's routed database taken into the revision
# ============================================================================

# The level is read with the views that its sources file lists, which at the
# top name the revised loop partition's abstract, and written out again
# unchanged. The frozen check then compares this copy with the base DEF.
set sources [open $::env(CARRY_SOURCES)]
foreach {kind path} [read $sources] {
  if {$kind eq "lef"} {
    read_lef $path
  }
}
close $sources

read_def $::env(CARRY_DEF_IN)
write_def $::env(CARRY_DEF_OUT)
