# ============================================================================
# change_picture.tcl
# PNG of a change's spare cells and nets
# ============================================================================

# Arguments through the environment: DEF, CELLS, NETS, PICTURE. CELLS and
# NETS hold one name a line, with # comments. Highlights need the GUI, so
# this script runs under -gui and must exit on an error rather than stay open.
source [file dirname [info script]]/../flow/settings/asap7.tcl

proc names {path} {
  set result {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name ne ""} {
      lappend result $name
    }
  }
  close $file
  return $result
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

if {[catch {
  read_lef $TECH_LEF
  foreach lef $SC_LEF {
    read_lef $lef
  }
  foreach lef $SRAM_LEF {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Changed nets and used cells
  foreach name [names $::env(NETS)] {
    if {[$block findNet $name] eq "NULL"} {
      error "no net $name in $::env(DEF)"
    }
    gui::highlight_net $name 1
  }
  set clusters {}
  foreach name [names $::env(CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name in $::env(DEF)"
    }
    gui::highlight_inst $name 4
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set cluster [join [lrange [split $name _] 0 2] _]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] a0 b0 a1 b1
      set x0 [expr {min($x0, $a0)}]
      set y0 [expr {min($y0, $b0)}]
      set x1 [expr {max($x1, $a1)}]
      set y1 [expr {max($y1, $b1)}]
    }
    dict set clusters $cluster [list $x0 $y0 $x1 $y1]
  }

  # Cluster names east of their used cells
  dict for {cluster box} $clusters {
    lassign $box x0 y0 x1 y1
    gui::add_label [expr {$x1 / double($units) + 1.0}] [expr {($y0 + $y1) / 2.0 / $units}] $cluster "left center" white 20
  }

  # Placed cells without fillers or wires, so that the marks stand out.
  # A quarter micron a pixel is the coarsest at which cells are drawn.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set area [lmap value [box_of [$block getDieArea]] {expr {$value / double($units)}}]
  save_image -area $area -resolution 0.25 $::env(PICTURE)
} message]} {
  puts stderr "change_picture: $message"
  exit 1
}
exit
