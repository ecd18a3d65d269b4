create_clock -name clk -period 937 [get_ports clk]

# clk_lite is the clock generator's divide-by-two of clk, delivered on its own
# port with rising edges aligned, so it is a second ideal clock of the same
# origin rather than a generated clock, which would need a path from clk
create_clock -name clk_lite -period 1874 -waveform {0 937} [get_ports clk_lite]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {![info exists ::env(SCAN_EN_FREE)]} {
  # scan_en is low in functional operation; the flow leaves it free so that
  # shift paths get hold repair too
  set_case_analysis 0 [get_ports scan_en]
}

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

# memory port
set memory_in [get_ports -filter "direction == input" m_axi_*]
set memory_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 470 $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max 470 $memory_out
set_output_delay {*}$core -min 0 $memory_out

# pixel stream
set pixel_in [get_ports -filter "direction == input" m_axis_*]
set pixel_out [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core -max 375 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 375 $pixel_out
set_output_delay {*}$core -min 0 $pixel_out

# control port and interrupt
set control_in [get_ports -filter "direction == input" s_axil_*]
set control_out [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$lite -max 940 $control_in
set_input_delay {*}$lite -min 0 $control_in
set_output_delay {*}$lite -max 940 $control_out
set_output_delay {*}$lite -min 0 $control_out

# core reset
set_input_delay {*}$core -max 469 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan ports, chain 10 on clk_lite
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 469 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 469 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$lite -max 937 [get_ports {scan_in[10]}]
set_input_delay {*}$lite -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$lite -max 937 [get_ports {scan_out[10]}]
set_output_delay {*}$lite -min 0 [get_ports {scan_out[10]}]
