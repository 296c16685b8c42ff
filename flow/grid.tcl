# ============================================================================
# grid.tcl
# Supply rails, straps and macro connections
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Follow-pin rails on M1 and M2, then the straps of the settings, each joined
# to the layer below it. The top layer's straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $GRID_PIN_LAYER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

set below M2
foreach {layer width spacing pitch offset} $GRID_STRAPS {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  if {[info exists GRID_CUT_PITCH($layer)]} {
    add_pdn_connect -grid core -layers [list $below $layer] -cut_pitch $GRID_CUT_PITCH($layer)
  } else {
    add_pdn_connect -grid core -layers [list $below $layer]
  }
  set below $layer
}

# ============================================================================
# Macro grids
# ============================================================================

# Each kind of macro gets its own straps over it, if any, and vias between
# the layer pairs that join its supply pins to the core straps.
foreach {cells straps pairs} [expr {[info exists GRID_MACROS] ? $GRID_MACROS : {}}] {
  set grid [lindex $cells 0]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo {1.0 1.0 1.0 1.0}
  foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach {lower upper} $pairs {
    if {[info exists GRID_CUT_PITCH($upper)]} {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $GRID_CUT_PITCH($upper)
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_stage grid
write_db $::env(STAGE_OUT)
