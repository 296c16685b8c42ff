# ============================================================================
# cpr_loop.shift.sdc
# Loop partition timing, scan shift mode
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

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Scan chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The SRAM views' slew tables end at 227 ps. The partition holds every net to
# that, so repair buffers the long address nets to the east SRAMs and no SRAM
# input is read past its table; only those nets reach it.
set_max_transition 227 [current_design]

# ============================================================================
# clk interfaces
# ============================================================================

# Every port has 30% of the shift period outside.
set shift_outside [expr {round(0.30 * $shift_period)}]
set clk_inputs    [get_ports {grad* burst_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set clk_outputs   [get_ports {tap* desc_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set_input_delay  {*}[at_mean_arrival clk] -max $shift_outside $clk_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0              $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max $shift_outside $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0              $clk_outputs

# ============================================================================
# ring_clk interfaces
# ============================================================================

set ring_inputs  [get_ports {ring_in_* ring_rst_n scan_in[5]}]
set ring_outputs [get_ports {ring_out_* scan_out[5]}]

set_input_delay  {*}[at_mean_arrival ring_clk] -max $shift_outside $ring_inputs
set_input_delay  {*}[at_mean_arrival ring_clk] -min 0              $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max $shift_outside $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0              $ring_outputs

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# Each chain stays in one clock domain, so only the functional crossings of
# the ring node join the clocks. They keep one shift period as their bound,
# and hold has no meaning across the asynchronous clocks.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
