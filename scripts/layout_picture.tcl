# ============================================================================
# layout_picture.tcl
# PNG of a level's layout from its DEF
# ============================================================================

# Arguments through the environment: LEVEL, DEF, PICTURE
source [file dirname [info script]]/../flow/settings/asap7.tcl

read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
foreach lef $SRAM_LEF {
  read_lef $lef
}
if {$::env(LEVEL) eq "cpr_top"} {
  foreach block {cpr_lane_group cpr_loop} {
    read_lef build/flow/$block/$block.lef
  }
}
read_def $::env(DEF)

# Half a micron a pixel keeps the picture small enough to commit.
save_image -resolution 0.5 $::env(PICTURE)
