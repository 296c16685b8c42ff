# ============================================================================
# hold.tcl
# Frequency hold change wired onto the loop partition's spare cells
# ============================================================================

set corners {ss}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow open.tcl]

set block [ord::get_db_block]

# ============================================================================
# Netlist helpers
# ============================================================================

# Only registers, the descriptor SRAM and the spare cells are named. Gates
# are found from them by their place in the netlist, and every assumption
# about that place is checked.

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "hold: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "hold: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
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

# Gates behind a list of nets, up to registers, macros and ports
proc fanin_cone {nets} {
  set cone [dict create]
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_boundary $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach input [signal_iterms $inst] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  return $cone
}

# Registers whose outputs reach a gate's inputs
proc source_registers {inst} {
  set registers {}
  set nets {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  set cone [fanin_cone $nets]
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_boundary [$driver getInst]]} {
      lappend registers [[$driver getInst] getName]
    }
  }
  dict for {name gate} $cone {
    foreach iterm [signal_iterms $gate] {
      if {![$iterm isInputSignal]} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [is_boundary [$driver getInst]]} {
        lappend registers [[$driver getInst] getName]
      }
    }
  }
  lsort -unique $registers
}

proc d_nets {pattern} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend nets [pin_net $inst D]
    }
  }
  if {![llength $nets]} {
    error "hold: no register matches $pattern"
  }
  return $nets
}

# Copies of a net through buffers and inverters: net and polarity (1 where
# inverted), nearest to a point first
proc net_copies {net x y} {
  set copies {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      lassign [centre [$driver getInst]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    }
    lappend copies [list $distance $current $inverted]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lappend queue [$out getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
    }
  }
  lmap copy [lsort -integer -index 0 $copies] {lrange $copy 1 2}
}

proc nearest_copy {net inverted x y} {
  foreach copy [net_copies $net $x $y] {
    if {[lindex $copy 1] == $inverted} {
      return [lindex $copy 0]
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Edit helpers
# ============================================================================

# Every pin that leaves or joins a net is recorded with its shape, so that
# the routing step can trim the old wires and join the new ones.
set plan   [open $reports/hold_plan.txt w]
set used   {}
set index  0

proc pin_box {iterm} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join [lsort -unique $layers] ,]
}

# The pins that stay on a net which loses one, for the trimming of its wires
proc keep_pins {net} {
  foreach iterm [$net getITerms] {
    puts $::plan "keep [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_box $iterm]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $::plan "keep [$net getName] PIN [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] port"
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "hold: [[$inst getMaster] getName] has no pin $pin"
  }
  # Spares and their ties are dont_touch; they take it back at the end.
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    puts $::plan "leave [$old getName] [$inst getName] $pin [pin_box $iterm]"
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  puts $::plan "join [$net getName] [$inst getName] $pin [pin_box $iterm]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block hold_$name]
  if {$net eq "NULL"} {
    error "hold: net hold_$name exists"
  }
  puts $::plan "new hold_$name"
  return $net
}

# The spare of a cell type in a cluster that has not been taken yet
proc take_spare {cluster master} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^${cluster}_\\d+\$" $name]} continue
    if {[[$inst getMaster] getName] ne $master || $name in $::used} continue
    lappend ::used $name
    puts $::plan "spare $name $master"
    return $inst
  }
  error "hold: no spare $master left in $cluster"
}

# A spare gate on the given input nets, driving a new net
proc spare_gate {cluster master inputs name} {
  set inst [take_spare $cluster $master]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set out [new_net $name]
  connect $inst Y $out
  return $out
}

# The cluster of a region nearest to a point
proc nearest_cluster {region x y} {
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {![regexp "^(spare_${region}_\\d+)_0\$" [$inst getName]]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [string range [$inst getName] 0 end-2]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "hold: no spare cluster in region $region"
  }
  return $best
}

# ============================================================================
# Integral term gate
# ============================================================================

# The beat's valid flag reaches the integral term registers through a few
# gates of their own. Those gates take valid and not held in its place, in
# the same polarity, and nothing else in the filter sees the change.
set valid_register [find_inst {u_reduce.valid_7_q$_DFF_P_}]
set integral_cone  [fanin_cone [d_nets {u_filter.i_term_8_q*}]]
set other_cone     [fanin_cone [concat [d_nets {u_filter.p_term_8_q*}] [d_nets {u_filter.delta_8_q*}]]]

set valid_pins {}
foreach copy [net_copies [pin_net $valid_register QN] 0 0] {
  lassign $copy net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[is_buffer [$iterm getInst]] || ![dict exists $integral_cone $name]} continue
    if {[dict exists $other_cone $name]} {
      error "hold: $name takes valid for both the integral term and other terms"
    }
    # The register gives QN, so a copy of inverted polarity carries valid.
    lappend valid_pins [$iterm getInst] [[$iterm getMTerm] getName] $inverted
  }
}
if {![llength $valid_pins]} {
  error "hold: valid reaches no gate of the integral term"
}
puts "hold: valid enters the integral term at [expr {[llength $valid_pins] / 3}] pins"

set sum_x 0
set sum_y 0
foreach {inst pin polarity} $valid_pins {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set filter_x [expr {$sum_x / ([llength $valid_pins] / 3)}]
set filter_y [expr {$sum_y / ([llength $valid_pins] / 3)}]
set cluster  [nearest_cluster config $filter_x $filter_y]
puts "hold: frequency hold in $cluster"

# ============================================================================
# Frequency hold register
# ============================================================================

# DESC bit 30 is taken at load like the other fields: D = load ? bit : hold.
# The spare flop gives QN only, so a spare inverter returns the held value.
set hold_flop [take_spare $cluster SDFHx1_ASAP7_75t_R]
if {![string match *_clk [[pin_net $hold_flop CLK] getName]] && ![string match clk* [[pin_net $hold_flop CLK] getName]]} {
  error "hold: [$hold_flop getName] is not clocked by clk"
}
set hold_n [pin_net $hold_flop QN]
lassign [centre $hold_flop] hold_x hold_y

set apply  [find_inst {u_burst.apply_q$_SDFF_PP0_}]
set sram   [find_inst {u_desc_store.u_sram.u_ram}]
set load_n [nearest_copy [pin_net $apply QN] 0 $hold_x $hold_y]
set load   [nearest_copy [pin_net $apply QN] 1 $hold_x $hold_y]
if {$load eq ""} {
  set load [spare_gate $cluster INVx2_ASAP7_75t_R [list A $load_n] load]
}
set bit_30 [pin_net $sram {rd_out[30]}]

set hold_q [spare_gate $cluster INVx2_ASAP7_75t_R [list A $hold_n] f_hold]
set hold_d [spare_gate $cluster AO22x1_ASAP7_75t_R [list A1 $load A2 $bit_30 B1 $load_n B2 $hold_q] f_hold_next]
connect $hold_flop D $hold_d

# ============================================================================
# Valid without hold
# ============================================================================

set valid     [nearest_copy [pin_net $valid_register QN] 1 $hold_x $hold_y]
set valid_n   [spare_gate $cluster NAND2xp5_ASAP7_75t_R [list A $valid B $hold_n] integral_valid_n]
set valid_out [spare_gate $cluster INVx2_ASAP7_75t_R [list A $valid_n] integral_valid]
foreach {inst pin polarity} $valid_pins {
  connect $inst $pin [expr {$polarity ? $valid_out : $valid_n}]
}

# ============================================================================
# DESC bit 31
# ============================================================================

# The SRAM's write bit 31 comes from a chain of inverters and buffers that
# serves it alone. The chain's first stage takes a spare tie instead of its
# input, so that the wires of the chain stay as they are; a cut at the SRAM
# pin left an M4 stub under the minimum area.
set stage   [$sram findITerm {wd_in[31]}]
set inverts 0
while 1 {
  set driver [[$stage getNet] getFirstOutput]
  if {$driver eq "NULL" || [llength [[$stage getNet] getITerms]] != 2 || ![is_buffer [$driver getInst]]} {
    break
  }
  set stage [[$driver getInst] findITerm A]
  set inverts [expr {$inverts ^ [string match INV* [[[$driver getInst] getMaster] getName]]}]
}
if {[$stage getInst] eq $sram} {
  error "hold: the SRAM's write bit 31 has no chain of its own"
}
lassign [centre [$stage getInst]] stage_x stage_y
set tie_cluster [nearest_cluster grid $stage_x $stage_y]
if {$inverts} {
  set tie [take_spare $tie_cluster TIEHIx1_ASAP7_75t_R]
  set level [new_net desc_bit_31]
  connect $tie H $level
  set tie_name [$tie getName]
} else {
  # A low level joins the cluster's least loaded tie net; the free tie
  # cell's pin could not be reached clear of its neighbours (R17-1).
  set level {}
  foreach number {0 1 2 3} {
    set net [$block findNet ${tie_cluster}_low$number]
    if {$net ne "NULL" && ($level eq "" || [llength [$net getITerms]] < [llength [$level getITerms]])} {
      set level $net
    }
  }
  if {$level eq ""} {
    error "hold: no tie net in $tie_cluster"
  }
  $level setDoNotTouch 0
  set tie_name [$level getName]
}
connect [$stage getInst] A $level
puts "hold: DESC bit 31 held by $tie_name at [[$stage getInst] getName]"

# ============================================================================
# Loop node revision byte
# ============================================================================

# Bit 0 of the ID word is 1 and bit 1 is 0. The ID term of data_q[0] is the
# gate that only it has, on the address decode and no-absorb nets; it is
# ORed into data_q[1] under the same load enable.
set data_0 [find_inst {u_ring_node.data_q[0]$_DFFE_PP_}]
set data_1 [find_inst {u_ring_node.data_q[1]$_DFFE_PP_}]
set cone_0 [fanin_cone [list [pin_net $data_0 D]]]
set cone_1 [fanin_cone [list [pin_net $data_1 D]]]

set id_terms {}
dict for {name inst} $cone_0 {
  if {[dict exists $cone_1 $name] || [is_buffer $inst]} continue
  set inputs_shared 1
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $cone_1 [[$driver getInst] getName]]} {
      set inputs_shared 0
    }
  }
  if {!$inputs_shared} continue
  if {[lsearch -glob [source_registers $inst] {u_ring_node.addr_q*}] >= 0} {
    lappend id_terms $inst
  }
}
if {[llength $id_terms] != 1} {
  error "hold: [llength $id_terms] ID terms in data_q\[0\]"
}
set id_term [pin_net [lindex $id_terms 0] Y]

# data_q[1] takes AO32 (new value & enable & enable | old value & not enable).
set next_1 [pin_net $data_1 D]
set mux_1  [[$next_1 getFirstOutput] getInst]
if {[[$mux_1 getMaster] getName] ni {AO32x1_ASAP7_75t_R AO32x2_ASAP7_75t_R}} {
  error "hold: data_q\[1\] is driven by [[$mux_1 getMaster] getName]"
}
set enable [pin_net $mux_1 A2]
if {$enable ne [pin_net $mux_1 A3]} {
  error "hold: data_q\[1\] has two enables"
}
puts "hold: ID term [$id_term getName], enable [$enable getName]"

set ring_cluster [nearest_cluster ring {*}[centre $data_1]]
set id_next [spare_gate $ring_cluster AO22x1_ASAP7_75t_R [list A1 $id_term A2 $enable B1 $next_1 B2 $next_1] id_next]
connect $data_1 D $id_next

# ============================================================================
# Checks and outputs
# ============================================================================

flush $plan
set leaving {}
set plan_file [open $reports/hold_plan.txt r]
foreach line [split [read $plan_file] \n] {
  if {[lindex $line 0] eq "leave"} {
    lappend leaving [lindex $line 1]
  }
}
close $plan_file
foreach name [lsort -unique $leaving] {
  keep_pins [$block findNet $name]
}
close $plan
puts "hold: [llength $used] spare cells used: $used"
foreach name $used {
  [find_inst $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "hold: [$inst getName] is not placed"
  }
}

write_db $::env(STAGE_OUT)
write_def $results/hold_edit.def
