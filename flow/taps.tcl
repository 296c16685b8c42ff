# ============================================================================
# taps.tcl
# Well taps and row ends, rows cut around macros
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# Rows within the halo of a macro are cut; in the loop partition that also
# removes the rows under the SRAMs, which would get no tap.
set halo_x [expr {[info exists MACRO_HALO_X] ? $MACRO_HALO_X : 0}]
set halo_y [expr {[info exists MACRO_HALO_Y] ? $MACRO_HALO_Y : 0}]

tapcell \
  -distance       $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master  $TAP_CELL_NAME \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

report_stage taps
write_db $::env(STAGE_OUT)
