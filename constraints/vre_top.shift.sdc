create_clock -name clk -period 10000 [get_ports clk]

# both clock ports run at 100 MHz while the chains shift, rising edges aligned
create_clock -name clk_lite -period 10000 [get_ports clk_lite]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the slice macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival clk_lite]

# ports of the clk_lite domain and its chain
set lite_in [concat [get_ports -filter "direction == input" s_axil_*] [get_ports {scan_in[10]}]]
set lite_out [concat [get_ports -filter "direction == output" s_axil_*] [get_ports {irq scan_out[10]}]]
set_input_delay {*}$lite -max 5000 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 5000 $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# every other port on clk
set core_in [concat [get_ports -filter "direction == input" m_axi*] [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]]
set core_out [concat [get_ports -filter "direction == output" m_axi*] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out
