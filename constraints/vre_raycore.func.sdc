create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their cells take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_* */fakeram_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_* */fakeram_*}]

if {![info exists ::env(SCAN_EN_FREE)]} {
  # scan_en is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# the timing views are written without drivers, because write_timing_model counts the clock driver into every arc
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# brick bus from the last broadcast register in the hub, a few um from the pins. Its clock-to-output, the fan-out
# to four partitions and the skew between the two levels take about 170 ps, so 300 ps leaves the top a margin.
set_input_delay {*}$outside -max 300 [get_ports bk_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports bk_* -filter "direction == input"]

# bk_ready and status to the dispatcher at the west mouth of the channel, registered at both ends. The top gets
# most of the period for about 150 um of repeated wire, and the core keeps 307 ps from its register to the pin.
set_output_delay {*}$outside -max 600 [get_ports {bk_ready st_*}]
set_output_delay {*}$outside -min 0 [get_ports {bk_ready st_*}]

# pixel stream to and from the pixel merge just east of the hub, up to 30 um away behind its core select
set_input_delay {*}$outside -max 300 [get_ports px_ready]
set_input_delay {*}$outside -min 0 [get_ports px_ready]
set_output_delay {*}$outside -max 350 [get_ports {px_valid px_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {px_valid px_data[*]}]

# reset pipeline, instance number and scan inputs at half the period
set_input_delay {*}$outside -max 469 [get_ports {rst_n core_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n core_id[*] scan_en scan_in[*]}]

# the chains end at the flops beside the scan_out pins, and the top needs most of the period for its wire to the south edge
set_output_delay {*}$outside -max 700 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

if {[info exists ::env(SCAN_EN_FREE)]} {
  # the flow leaves scan_en free so that the shift paths get hold repair. It changes only at the 100 MHz shift
  # clock, so its setup is checked over ten functional cycles and its hold at the launching edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
