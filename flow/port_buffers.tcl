# ============================================================================
# port_buffers.tcl
# A buffer on every switching port, and the scan enable's root
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

# The scan enable's root net runs from its port to the first level of its
# tree across the whole outline. It is freed for repair from here on, since
# its slew is far over the limit otherwise.
[[$block findBTerm scan_en] getNet] setDoNotTouch 0
repair_design

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage port_buffers
write_db $::env(STAGE_OUT)
