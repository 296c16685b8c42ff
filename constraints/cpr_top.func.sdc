# ============================================================================
# cpr_top.func.sdc
# Port tracker top timing, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set clk_period  714
set ring_period 4000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Scan is idle in this mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports sym_out_*]

# ============================================================================
# Scan chains by clock
# ============================================================================

# Chain 7 of each lane group, chain 5 of the loop partition and the top's
# own chain 41 shift on ring_clk; all others on clk.
set ring_chains {7 15 23 31 37 41}
set clk_scan_in   {}
set clk_scan_out  {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 42} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in  "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
  }
}

# ============================================================================
# clk interfaces
# ============================================================================

# Symbols from the equalizer, which abuts west
set_input_delay  {*}[at_mean_arrival clk] -max 290 [get_ports sym_in_*]
set_input_delay  {*}[at_mean_arrival clk] -min 0   [get_ports sym_in_*]

# Soft symbols to the demapper across the east channel
set_output_delay {*}[at_mean_arrival clk] -max 320 [get_ports sym_out_*]
set_output_delay {*}[at_mean_arrival clk] -min 0   [get_ports sym_out_*]

# Grants
set_input_delay  {*}[at_mean_arrival clk] -max 340 [get_ports {grant_data* grant_valid}]
set_input_delay  {*}[at_mean_arrival clk] -min 0   [get_ports {grant_data* grant_valid}]
set_output_delay {*}[at_mean_arrival clk] -max 340 [get_ports grant_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0   [get_ports grant_ready]

# Scan ports have 30% of the period outside.
set clk_outside [expr {round(0.30 * $clk_period)}]
set_input_delay  {*}[at_mean_arrival clk] -max $clk_outside [get_ports $clk_scan_in]
set_input_delay  {*}[at_mean_arrival clk] -min 0            [get_ports $clk_scan_in]
set_output_delay {*}[at_mean_arrival clk] -max $clk_outside [get_ports $clk_scan_out]
set_output_delay {*}[at_mean_arrival clk] -min 0            [get_ports $clk_scan_out]

# ============================================================================
# ring_clk interfaces
# ============================================================================

set_input_delay  {*}[at_mean_arrival ring_clk] -max 2000 [get_ports ring_in_*]
set_input_delay  {*}[at_mean_arrival ring_clk] -min 0    [get_ports ring_in_*]
set_output_delay {*}[at_mean_arrival ring_clk] -max 2000 [get_ports ring_out_*]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0    [get_ports ring_out_*]

set ring_outside [expr {round(0.30 * $ring_period)}]
set_input_delay  {*}[at_mean_arrival ring_clk] -max $ring_outside [get_ports $ring_scan_in]
set_input_delay  {*}[at_mean_arrival ring_clk] -min 0             [get_ports $ring_scan_in]
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_outside [get_ports $ring_scan_out]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0             [get_ports $ring_scan_out]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset pin only clears its synchronizer, which releases it on its own
# clock. The pin keeps a bound of one period of that clock on its wire, and
# its removal against the clock has no meaning. Its input delay counts from
# the clock edge at the port, not from a register's clock pin, because
# -ignore_clock_latency leaves a reference pin's tree in the arrival, where
# it took 370 to 400 ps of the period.
set_input_delay -clock clk      -max [expr {round(0.30 * $clk_period)}]  [get_ports rst_n]
set_input_delay -clock clk      -min 0                                   [get_ports rst_n]
set_input_delay -clock ring_clk -max [expr {round(0.30 * $ring_period)}] [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0                                   [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# The ring nodes pass held words qualified by synchronized request and
# acknowledge. The bound of one core period keeps each word settled before
# the synchronized flag that qualifies it is seen; hold has no meaning across
# the asynchronous clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
