# ============================================================================
# cpr_loop.func.sdc
# Loop partition timing, functional mode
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

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Scan is idle in this mode.
set_case_analysis 0 [get_ports scan_en]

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

# Every partition port is registered on both sides. Each side gets 30% of the
# period inside its partition, so the far side and the channel hold 70%.
set clk_outside [expr {round(0.70 * $clk_period)}]
set clk_inputs  [get_ports {grad* burst_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set clk_outputs [get_ports {tap* desc_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# Group sums from the lane groups, burst loads from the top
set_input_delay  {*}[at_mean_arrival clk] -max $clk_outside $clk_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0            $clk_inputs

# Taps to the lane groups, descriptor seed to the top
set_output_delay {*}[at_mean_arrival clk] -max $clk_outside $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0            $clk_outputs

# ============================================================================
# ring_clk interfaces
# ============================================================================

set ring_outside [expr {round(0.70 * $ring_period)}]
set ring_inputs  [get_ports {ring_in_* ring_rst_n scan_in[5]}]
set ring_outputs [get_ports {ring_out_* scan_out[5]}]

set_input_delay  {*}[at_mean_arrival ring_clk] -max $ring_outside $ring_inputs
set_input_delay  {*}[at_mean_arrival ring_clk] -min 0             $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_outside $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0             $ring_outputs

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# The ring node passes held words qualified by synchronized request and
# acknowledge. The bound of one core period keeps each word settled before the
# synchronized flag that qualifies it is seen; hold has no meaning across the
# asynchronous clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
