# ============================================================================
# synth.tcl
# gatesyn script for one hardened level
# ============================================================================

# Words: top module, build folder, SDC, threads, then the RTL files
lassign $argv top out_dir sdc threads
set sources [lrange $argv 4 end]

source flow/settings/asap7.tcl
source flow/settings/plan.tcl
source flow/settings/$top.tcl

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Cells first, since the first file sets the units; SRAMs last
foreach library [concat $LIB_FILES $SRAM_LIB] {
  read_liberty $library
}

# DFFHQx4 has no scan twin, so every register maps to a DFFHQN that the
# layout swaps for SDFH. Scan flops, clock gates, latches and the weakest
# drives stay out of synthesis.
set_dont_use $DONT_USE_CELLS

# ============================================================================
# Design rules
# ============================================================================

# Registers keep their names and their stored polarity, so the sign-off RTL
# check and the equivalence check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Sources
# ============================================================================

# Hardened partitions stay black boxes at the top.
if {[info exists BLOCKS]} {
  foreach box $BLOCKS {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Build
# ============================================================================

# SLVT cells count 10% larger than their twins, which keeps their share near
# a fifth and leaves room for the layout's repair under the 32% limit.
set_layout_estimate -figures {leak_price 0.1}

synthesize
report_results

write_netlist $out_dir/synth.v
report_cell_usage -flat
