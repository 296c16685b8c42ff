# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair at both corners
# ============================================================================

set corners {ss ff}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================

# Each SRAM's clock comes from its own clock gate, whose weakest size gives
# the pin a slow edge. A buffer just outside the SRAM, beside the pin, drives
# it; the gate stays a sink of the register tree, and the tree counts the
# delay behind it.
set dbu [$block getDbUnitsPerMicron]
if {[info exists MACRO_CLOCK_PIN]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $MACRO_CLOCK_PIN]
    set pin_box  [$pin getBBox]
    set inst_box [$inst getBBox]
    set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    if {[$pin_box xMin] + [$pin_box xMax] < [$inst_box xMin] + [$inst_box xMax]} {
      set x [expr {double([$inst_box xMin]) / $dbu - $MACRO_CLOCK_OFFSET}]
    } else {
      set x [expr {double([$inst_box xMax]) / $dbu + $MACRO_CLOCK_OFFSET}]
    }
    # New names keep to letters, digits and underscores, since an escaped
    # bracket of the SRAM's name breaks the SPEF that sign-off reads.
    set name  [$inst getName]
    set plain [regsub -all {[^A-Za-z0-9_]+} $name _]
    set buffer [insert_buffer \
      -buffer_cell $MACRO_CLOCK_BUFFER \
      -load_pins   [get_pins $name/$MACRO_CLOCK_PIN] \
      -location    [list $x $y] \
      -buffer_name ${plain}_clock_buffer \
      -net_name    ${plain}_clock]
    set_dont_touch $buffer
    puts [format "macro clock buffer %s at %.2f %.2f" [get_full_name $buffer] $x $y]
  }
  detailed_placement
}

# ============================================================================
# Trees
# ============================================================================

# One tree for each clock port, from the port's net. Clock wires are
# estimated on the trunk layers from here on.
set_wire_rc -clock -layers $CLOCK_LAYERS
estimate_parasitics -placement

set clock_nets {}
foreach clock {clk ring_clk} {
  lappend clock_nets [[[$block findBTerm $clock] getNet] getName]
}

clock_tree_synthesis \
  -clk_nets                     $clock_nets \
  -buf_list                     $CTS_BUFFERS \
  -root_buf                     $CTS_ROOT_BUFFER \
  -max_skew                     $CTS_MAX_SKEW \
  -max_slew                     $CTS_MAX_SLEW \
  -sink_clustering_size         $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join [lsort $CLOCK_LAYERS] -]
estimate_parasitics -placement

report_clock_latency
report_clock_skew
report_corners cts_tree

# ============================================================================
# Partitions' clock pins against their views
# ============================================================================

# The tree builder hangs each partition's clock pin on its own leaf buffer
# and gives every partition the same arrival, whatever the insertion delay
# inside it. A partition's registers then stand at the pin's arrival plus the
# insertion of its timing view, and a partition with a longer tree than its
# neighbours ends late against the top's registers (R09: the loop
# partition's, 39.5 ps from the top's mean at SS). Here the leaf of each
# partition's clock pin takes the drive that brings the pin's arrival plus
# the view's middle insertion, at the pin's slew, nearest to the mean arrival
# of the top's own registers; or the pin moves onto the leaf's input net. The
# slow corner decides, with the derates set aside so that early and late
# meet in the middle, as the skew check measures.

# Middle of a view's min and max clock tree path at a pin for a rising edge
proc view_insertion {lib pin slew} {
  set text [read [set file [open $lib]]]
  close $file
  set templates [dict create]
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*input_net_transition;\s*index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "partition balance: no pin $pin in $lib"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set found {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
    if {![regexp $pattern $body -> template values]} {
      error "partition balance: no ${kind}_clock_tree_path on $pin in $lib"
    }
    if {![dict exists $templates $template]} {
      error "partition balance: template $template of $lib is not indexed by the input slew"
    }
    lappend found [interpolate [dict get $templates $template] [split $values ,] $slew]
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  set i 1
  while {$i < $last && $x > [lindex $xs $i]} {
    incr i
  }
  lassign [lrange $xs [expr {$i - 1}] $i] x0 x1
  lassign [lrange $ys [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Mean slow-corner arrival at the rising-edge registers of the top's own
# logic on one clock
proc top_register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "partition balance: no register of the top on $clock"
  }
  return [expr {$total / $count}]
}

# Pin arrival plus view insertion at the slow corner
proc partition_arrival {pin lib port} {
  estimate_parasitics -placement
  set sta_pin [get_pins $pin]
  set arrival [get_property $sta_pin arrival_max_rise]
  set slew    [get_property $sta_pin slew_max_rise]
  return [list [expr {$arrival + [view_insertion $lib $port $slew]}] $arrival $slew]
}

proc balance_partitions {} {
  global BLOCKS CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SLEW PARTITION_BALANCE_TOLERANCE PARTITION_BALANCE_OFFSET results
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late  -cell_delay 1.0
  set_timing_derate -early -net_delay  1.0
  set_timing_derate -late  -net_delay  1.0
  set partitions {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $BLOCKS [[$inst getMaster] getName]] >= 0} {
      lappend partitions [$inst getName]
    }
  }
  puts [format "%-16s %-9s %-22s %9s %9s %9s %9s" partition clock leaf pin slew registers target]
  foreach clock {clk ring_clk} {
    foreach name $partitions {
      set inst   [$block findInst $name]
      set cell   [[$inst getMaster] getName]
      set lib    $results/../$cell/${cell}_ss.lib
      set net    [[$inst findITerm $clock] getNet]
      set leaf   [$net getFirstOutput]
      if {$leaf eq "NULL" || [llength [$net getITerms]] != 2} {
        error "partition balance: $name/$clock has no leaf buffer of its own"
      }
      set buffer [$leaf getInst]
      set master [[$buffer getMaster] getName]
      set target [expr {[top_register_mean $clock] - $PARTITION_BALANCE_OFFSET($clock)}]
      # The leaf as built first, then the tree's other buffers. A size that
      # gives the pin a slower edge than the tree's limit is left out.
      set tried {}
      foreach size [concat $master [lsearch -all -inline -exact -not [lsort -unique [concat $CTS_BUFFERS $CTS_ROOT_BUFFER]] $master]] {
        $buffer swapMaster [$db findMaster $size]
        lassign [partition_arrival $name/$clock $lib $clock] arrival pin slew
        set kept [expr {$slew <= $CTS_MAX_SLEW ? "" : "slew over the limit"}]
        if {$kept eq ""} {
          lappend tried [list [expr {abs($arrival - $target)}] $size]
        }
        puts [format "%-16s %-9s %-22s %9.2f %9.2f %9.2f %9.2f %s" $name $clock $size $pin $slew $arrival $target $kept]
      }
      # The leaf changes only where it stands more than the tolerance off.
      set offset [lindex $tried 0 0]
      lassign [lindex [lsort -real -index 0 $tried] 0] best_offset best
      if {$offset <= $PARTITION_BALANCE_TOLERANCE} {
        set best $master
      }
      $buffer swapMaster [$db findMaster $best]
      puts [format "partition balance: %s/%s leaf %s %s -> %s, %.2f ps off, %.2f before" \
        $name $clock [$buffer getName] $master $best [expr {$best eq $master ? $offset : $best_offset}] $offset]
    }
  }
  read_constraints
  estimate_parasitics -placement
  detailed_placement
}

# The leaf that drives a partition's clock pin stands by that pin, just
# outside the partition. A partition's timing view times its clock from the
# pin as from an ideal source, so the less wire lies between the top's
# driver and the partition's first buffer, the closer the partition's
# registers come to its view; the skew check counts the partition's
# insertion from that driver. Where the tree builder left these leaves, in
# a channel up to 68 um from their pins (R14), the lane groups' registers
# ended up to 8.6 ps past their views at the fast corner.
proc place_partition_leaves {} {
  global BLOCKS
  set block [ord::get_db_block]
  set row   [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $BLOCKS [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    foreach clock {clk ring_clk} {
      set iterm [$inst findITerm $clock]
      set net   [$iterm getNet]
      set leaf  [$net getFirstOutput]
      if {$leaf eq "NULL" || [llength [$net getITerms]] != 2} {
        error "partition leaves: [$inst getName]/$clock has no leaf buffer of its own"
      }
      set buffer [$leaf getInst]
      set pin    [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
      if {[$pin yMax] >= [$box yMax]} {
        set y [expr {[$box yMax] + $row}]
      } elseif {[$pin yMin] <= [$box yMin]} {
        set y [expr {[$box yMin] - 2 * $row}]
      } else {
        error "partition leaves: [$inst getName]/$clock is not on a north or south edge"
      }
      lassign [$buffer getLocation] x0 y0
      $buffer setLocation $x $y
      puts [format "partition leaves: %s/%s leaf %s moved %.2f um" [$inst getName] $clock [$buffer getName] \
        [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]]
    }
  }
  detailed_placement
}

if {[info exists BLOCKS]} {
  place_partition_leaves
  balance_partitions
  report_clock_latency
}

# ============================================================================
# Repair
# ============================================================================

# The port budgets' registers are chosen again on the estimated wires, as
# in the routed stages (eco.tcl): chosen as the constraints are read, before
# any wire, they can be other registers than sign-off's.
estimate_parasitics -placement
references_by_corner $PORT_SETUP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_corners cts
report_stage cts
write_db $::env(STAGE_OUT)
