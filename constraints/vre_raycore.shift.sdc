create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their cells take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_* */fakeram_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_* */fakeram_*}]

# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# the timing views are written without drivers, because write_timing_model counts the clock driver into every arc
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at half the shift period
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the earliest arrivals do not depend on the period, so the ports whose functional minimum is not zero keep it
set_input_delay {*}$outside -min 220 [get_ports {rst_n core_id[*]}]
set_input_delay {*}$outside -min -22 [get_ports bk_* -filter "direction == input"]
set_input_delay {*}$outside -min -9 [get_ports scan_in[*]]
set_output_delay {*}$outside -min -51 [get_ports {bk_ready st_tile_done st_sample st_stranded}]
