# ============================================================================
# scan_swap.tcl
# Functional flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan twin has two more pins, so each flop is rebuilt under its own name
# with its nets, and SE joins scan_en at once. SI stays open until the chains
# are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $name -> flop flavour]} continue
  if {![dict exists $SCAN_FLOP_MAP $flop]} continue
  set twin [$db findMaster [dict get $SCAN_FLOP_MAP $flop]_ASAP7_75t_$flavour]

  set instance_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  # The twin stays in the flop's group, so a region keeps its registers.
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# Placement repair leaves the enable alone; its tree is built by location
# once the chains are stitched.
$scan_enable setDoNotTouch 1

report_stage scan_swap
write_db $::env(STAGE_OUT)
