# ============================================================================
# cpr_top.shift.sdc
# Port tracker top timing, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Scan chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports sym_out_*]

# ============================================================================
# Ports by clock
# ============================================================================

# Chain 7 of each lane group, chain 5 of the loop partition and the top's
# own chain 41 shift on ring_clk; all others on clk.
set ring_chains {7 15 23 31 37 41}
set clk_inputs   [get_ports {sym_in_* grant_data* grant_valid}]
set clk_outputs  [get_ports {sym_out_* grant_ready}]
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
for {set chain 0} {$chain < 42} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_inputs  [get_ports "scan_in\[$chain\]"]
    lappend ring_outputs [get_ports "scan_out\[$chain\]"]
  } else {
    lappend clk_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
  }
}

# ============================================================================
# Interfaces
# ============================================================================

# Every port has 30% of the shift period outside.
set shift_outside [expr {round(0.30 * $shift_period)}]

set_input_delay  {*}[at_mean_arrival clk] -max $shift_outside $clk_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0              $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max $shift_outside $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0              $clk_outputs

set_input_delay  {*}[at_mean_arrival ring_clk] -max $shift_outside $ring_inputs
set_input_delay  {*}[at_mean_arrival ring_clk] -min 0              $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max $shift_outside $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0              $ring_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset pin only clears its synchronizer, which releases it on its own
# clock. The pin keeps a bound of one shift period on its wire, and its
# removal against the clock has no meaning.
set_input_delay -clock clk      -max $shift_outside [get_ports rst_n]
set_input_delay -clock clk      -min 0              [get_ports rst_n]
set_input_delay -clock ring_clk -max $shift_outside [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0              [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# Each chain stays in one clock domain, so only the functional crossings of
# the ring nodes join the clocks. They keep one shift period as their bound,
# and hold has no meaning across the asynchronous clocks.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
