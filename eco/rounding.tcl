# ============================================================================
# rounding.tcl
# Rounding-mode change patched into the routed loop partition
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow open.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Netlist helpers
# ============================================================================

# The patch is traced from registers, the descriptor SRAM and their pins
# alone. Net and gate names change with every synthesis, so none is named.

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Registers, clock gates and macros bound the cones.
proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]}
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Gates behind a net, up to registers, macros and ports
proc fanin_cone {net} {
  set cone [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_boundary $inst] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach input [signal_iterms $inst] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cone
}

# Gates ahead of a set of nets, up to registers, macros and ports
proc fanout_cone {nets} {
  set cone [dict create]
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_boundary $inst] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach output [signal_iterms $inst] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cone
}

# Copies of a net through its buffers and inverters, each as net and
# polarity (1 where inverted), nearest to a point first
proc net_copies {net x y} {
  set copies {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      set box [[$driver getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
    lappend copies [list $distance $current $inverted]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $cell]} continue
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lappend queue [$out getNet] [expr {$inverted ^ [string match INV* $cell]}]
    }
  }
  lmap copy [lsort -integer -index 0 $copies] {lrange $copy 1 2}
}

# The nearest copy of a net with the given polarity, or {} if none
proc nearest_copy {net inverted inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach copy [net_copies $net $x $y] {
    if {[lindex $copy 1] == $inverted} {
      return [lindex $copy 0]
    }
  }
  return {}
}

# ============================================================================
# Edit helpers
# ============================================================================

set new_insts   {}
set touched     [dict create]
set eco_index   0

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {} {
  set net [odb::dbNet_create $::block [format "eco_round_net_%d" [incr ::eco_index]]]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_inst {master_name {name ""}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {$name eq ""} {
    set name [format "eco_round_%d" [incr ::eco_index]]
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  return $inst
}

# A new gate on the given input nets; its output Y drives a new net, which
# is returned.
proc gate {cell inputs} {
  set inst [new_inst ${cell}_ASAP7_75t_R]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set out [new_net]
  connect $inst Y $out
  return $out
}

# Copy of the gates between a set of nets and a target net. Each source net
# is replaced by the net that the map gives it; gates off those paths are
# shared with the original. Returns the copy of the target net.
proc copy_cone {target sources} {
  set cone [dict create]
  set ahead [fanout_cone [dict keys $sources]]
  dict for {name inst} [fanin_cone $target] {
    if {[dict exists $ahead $name]} {
      dict set cone $name $inst
    }
  }
  if {![dict size $cone]} {
    error "eco: no gate lies between the sources and [$target getName]"
  }

  set nets [dict create]
  foreach {source replacement} $sources {
    dict set nets [$source getName] $replacement
  }
  set copies {}
  dict for {name inst} $cone {
    set copy [new_inst [[$inst getMaster] getName]]
    lappend copies $inst $copy
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isOutputSignal]} {
        set out [new_net]
        connect $copy [[$iterm getMTerm] getName] $out
        dict set nets [[$iterm getNet] getName] $out
      }
    }
  }
  foreach {inst copy} $copies {
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {[dict exists $nets [$net getName]]} {
          set net [dict get $nets [$net getName]]
        }
        connect $copy [[$iterm getMTerm] getName] $net
      }
    }
  }
  puts "eco: copied [dict size $cone] gates ahead of [$target getName]"
  return [dict get $nets [$target getName]]
}

# A register's D input taken from a new net, the old one returned
proc redirect_d {inst net} {
  set old [pin_net $inst D]
  connect $inst D $net
  return $old
}

# ============================================================================
# Routing session
# ============================================================================

# The fill goes first, so that the new cells find free sites; the final
# stage fills the rows again.
remove_fillers
global_route -start_incremental

# ============================================================================
# LOOP_CTRL bit 2
# ============================================================================

set ctrl_1     [find_inst {u_regs.ctrl_q\[1\]$_DFFE_PP_}]
set wdata_1    [find_inst {u_regs.wdata_q\[1\]$_DFFE_PP_}]
set wdata_2    [find_inst {u_regs.wdata_q\[2\]$_DFFE_PP_}]
set rdata_1    [find_inst {u_regs.rdata_q\[1\]$_DFFE_PP_}]
set rdata_2    [find_inst {u_regs.rdata_q\[2\]$_DFFE_PP_}]
set core_reset [find_inst {core_rst_n_q$_DFF_P_}]
set apply      [find_inst {u_burst.apply_q$_SDFF_PP0_}]
set sram       [find_inst {u_desc_store.u_sram.u_ram}]

# The kit's scan flops give QN only: every register net below is the
# complement of its register.
set ctrl_1_n  [pin_net $ctrl_1 QN]
set wdata_1_n [pin_net $wdata_1 QN]
set wdata_2_n [pin_net $wdata_2 QN]
set reset     [pin_net $core_reset QN]
set load_n    [pin_net $apply QN]

set ctrl_2   [new_inst [[$ctrl_1 getMaster] getName] {u_regs.ctrl_q\[2\]$_DFFE_PP_}]
set ctrl_2_n [new_net]
connect $ctrl_2 QN  $ctrl_2_n
connect $ctrl_2 CLK [pin_net $ctrl_1 CLK]
connect $ctrl_2 SE  [pin_net $ctrl_1 SE]

# Scan order: ctrl_q[1], then the new bit, then ctrl_q[1]'s old successor.
# The successor's scan input can stand behind buffers or a pair of inverters
# that repair built on ctrl_q[1]'s output (R14: a logic inverter and a
# rebuffer inverter); the new register takes the successor's old scan input
# net, and the successor takes the new register's output.
set successors {}
set queue [list $ctrl_1_n]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
    } elseif {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
      lappend queue [pin_net $load Y]
    }
  }
}
if {[llength $successors] != 1} {
  error "eco: ctrl_q\[1\] feeds [llength $successors] scan inputs"
}
set successor [[lindex $successors 0] getInst]
set scan_in   [[lindex $successors 0] getNet]
connect $successor SI $ctrl_2_n
connect $ctrl_2 SI $scan_in
puts "eco: scan chain [$ctrl_1 getName] -> [$ctrl_2 getName] -> [$successor getName]"

# Next state: ctrl_q[1]'s update gates, on bit 2 of the write word. They
# give the reset value 1 of ctrl_q[1], so the reset is applied once more
# towards 0. It is taken from the copy in its buffer tree nearest ctrl_q[1],
# since a long wire on the register itself slows every reset path.
set ctrl_1_like [copy_cone [pin_net $ctrl_1 D] [list $ctrl_1_n $ctrl_2_n $wdata_1_n $wdata_2_n]]
set reset_n [nearest_copy $reset 1 $ctrl_1]
if {$reset_n eq ""} {
  set reset_n [gate INVx1 [list A [nearest_copy $reset 0 $ctrl_1]]]
}
puts "eco: reset from [$reset_n getName]"
connect $ctrl_2 D [gate AND2x2 [list A $ctrl_1_like B $reset_n]]

# ============================================================================
# Read-back
# ============================================================================

# ctrl_q[1] reaches rdata_q[1] only through its own term of the read word.
# Two copies of that path, with bit 2 in its place once as it is and once
# inverted, differ exactly where the word reads LOOP_CTRL; bit 2's term is
# then the one copy high and the other low. No other register reads back
# on bit 2 in that case, so the term is added with an OR.
set ctrl_2_q   [gate INVx1 [list A $ctrl_2_n]]
set read_same  [copy_cone [pin_net $rdata_1 D] [list $ctrl_1_n $ctrl_2_n]]
set read_other [copy_cone [pin_net $rdata_1 D] [list $ctrl_1_n $ctrl_2_q]]
set read_same_n [gate INVx1 [list A $read_same]]
set read_term  [gate NOR2x1 [list A $read_same_n B $read_other]]
set rdata_2_d  [pin_net $rdata_2 D]
connect $rdata_2 D [gate OR2x2 [list A $rdata_2_d B $read_term]]

# ============================================================================
# Rounding constants
# ============================================================================

# Toward zero at load: the positive constant loads 0 and the negative one
# loads 2^shift - 1, whose bit k is (shift > k). Other loads and the hold
# keep the base logic. The load strobe and the descriptor bits are taken
# from their copies nearest the constant registers, as the reset is above.
set bank [find_inst {u_config.p_negative_q\[0\]$_DFFE_PP_}]
set load_copy [lindex [net_copies $load_n {*}[$bank getLocation]] 0]
if {[lindex $load_copy 1]} {
  set toward_n [gate NAND2xp5 [list A [lindex $load_copy 0] B $ctrl_2_q]]
  set toward   [gate AND2x2   [list A [lindex $load_copy 0] B $ctrl_2_q]]
} else {
  set toward_n [gate OR2x2  [list A [lindex $load_copy 0] B $ctrl_2_n]]
  set toward   [gate NOR2x1 [list A [lindex $load_copy 0] B $ctrl_2_n]]
}

# Bits of (shift > k), k = 0 to 14, from the descriptor's shift field
proc above_shift {sram low bank} {
  foreach bit {0 1 2 3} {
    set s$bit [nearest_copy [pin_net $sram "rd_out\[[expr {$low + $bit}]\]"] 0 $bank]
  }
  set or10  [gate OR2x2  [list A $s1 B $s0]]
  set and10 [gate AND2x2 [list A $s1 B $s0]]
  return [list \
    [gate OR4x1   [list A $s3 B $s2 C $s1 D $s0]] \
    [gate OR3x1   [list A $s3 B $s2 C $s1]] \
    [gate AO211x2 [list A1 $s1 A2 $s0 B $s3 C $s2]] \
    [gate OR2x2   [list A $s3 B $s2]] \
    [gate AO21x1  [list A1 $s2 A2 $or10 B $s3]] \
    [gate AO21x1  [list A1 $s2 A2 $s1 B $s3]] \
    [gate AO21x1  [list A1 $s2 A2 $and10 B $s3]] \
    $s3 \
    [gate OA21x2  [list A1 $s2 A2 $or10 B $s3]] \
    [gate OA21x2  [list A1 $s2 A2 $s1 B $s3]] \
    [gate OA21x2  [list A1 $s2 A2 $and10 B $s3]] \
    [gate AND2x2  [list A $s3 B $s2]] \
    [gate OA211x2 [list A1 $s1 A2 $s0 B $s3 C $s2]] \
    [gate AND3x1  [list A $s3 B $s2 C $s1]] \
    [gate AND4x1  [list A $s3 B $s2 C $s1 D $s0]]]
}

set round_width 15
foreach {field low} {p 12 i 16} {
  set above [above_shift $sram $low [find_inst "u_config.${field}_negative_q\\\[7\\\]\$_DFFE_PP_"]]
  set positive_select [gate BUFx4f [list A $toward_n]]
  set negative_select [gate BUFx4f [list A $toward_n]]
  set negative_load   [gate BUFx4f [list A $toward]]
  for {set bit 0} {$bit < $round_width} {incr bit} {
    set positive [find_inst "u_config.${field}_positive_q\\\[$bit\\\]\$_DFFE_PP_"]
    set negative [find_inst "u_config.${field}_negative_q\\\[$bit\\\]\$_DFFE_PP_"]
    set base [pin_net $positive D]
    connect $positive D [gate AND2x2 [list A $base B $positive_select]]
    set base [pin_net $negative D]
    connect $negative D [gate AO22x1 [list A1 $negative_load A2 [lindex $above $bit] B1 $negative_select B2 $base]]
  }
}
puts "eco: [llength $new_insts] cells added"

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the cells that it drives, so a gate
# in front of a register sits beside it. The new register starts on
# ctrl_q[1]. Gates that drive new gates wait for them, round by round.
set added [dict create]
foreach inst $new_insts {
  dict set added [$inst getName] $inst
}

proc load_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal]} continue
    foreach other [[$iterm getNet] getITerms] {
      set load [$other getInst]
      if {$load eq $inst || ![$load isPlaced]} continue
      set box [$load getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

$ctrl_2 setLocation {*}[$ctrl_1 getLocation]
$ctrl_2 setPlacementStatus PLACED
set waiting [lsearch -all -inline -not -exact $new_insts $ctrl_2]
while {[llength $waiting]} {
  set located {}
  foreach inst $waiting {
    set centre [load_centre $inst]
    if {$centre ne ""} {
      lappend located $inst $centre
    }
  }
  if {![llength $located]} {
    error "eco: [llength $waiting] new cells drive nothing placed"
  }
  foreach {inst centre} $located {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting [lmap inst $waiting {expr {[$inst isPlaced] ? [continue] : $inst}}]
}

# Only the new cells move: every other cell is locked while the rows are
# legalized, and gets its status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================

set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them lose their wires"

global_route -end_incremental
detailed_route -output_drc $reports/eco_rounding_drc.rpt -verbose 1

# ============================================================================
# Figures
# ============================================================================

extract_routed $results/eco_rounding.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corners eco_rounding
report_stage eco_rounding

# ============================================================================
# Scan chain of the new register
# ============================================================================

# The chain is followed from the new register to its scan output, through
# the buffers between registers, and its port written for the shift test.
proc next_in_chain {inst} {
  set found {}
  set queue [list [pin_net $inst QN]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend found port [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found register $load
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        lappend queue [pin_net $load Y]
      }
    }
  }
  if {[llength $found] != 2} {
    error "eco: the chain forks or ends after [$inst getName]: $found"
  }
  return $found
}

set inst  $ctrl_2
set steps 0
while {[lindex [set step [next_in_chain $inst]] 0] eq "register"} {
  set inst [lindex $step 1]
  if {[incr steps] > 100000} {
    error "eco: the chain after [$ctrl_2 getName] does not end"
  }
}
if {![regexp {^scan_out\[(\d+)\]$} [lindex $step 1] -> chain]} {
  error "eco: the chain ends on [lindex $step 1]"
}
set chain_file [open $reports/eco_scan_chain.txt w]
puts $chain_file "$chain [$ctrl_2 getName]"
close $chain_file
puts "eco: [$ctrl_2 getName] is on chain $chain, $steps registers ahead of its end"

write_db $::env(STAGE_OUT)
