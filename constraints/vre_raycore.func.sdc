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

# brick bus from the partition's own register in the hub. The minimum is below zero because the hub's leaf
# of the clock tree can run ahead of the partition's mean.
set_input_delay {*}$outside -max 501 [get_ports bk_* -filter "direction == input"]
set_input_delay {*}$outside -min -22 [get_ports bk_* -filter "direction == input"]

# credits and status to the hub's return registers
set_output_delay {*}$outside -max 180 [get_ports {bk_ready st_tile_done st_sample st_stranded}]
set_output_delay {*}$outside -min -51 [get_ports {bk_ready st_tile_done st_sample st_stranded}]

# st_idle has no reader at the top, so it takes the status maximum and no hold requirement
set_output_delay {*}$outside -max 180 [get_ports st_idle]
set_output_delay {*}$outside -min 0 [get_ports st_idle]

# pixel stream
set_input_delay {*}$outside -max 300 [get_ports px_ready]
set_input_delay {*}$outside -min 2 [get_ports px_ready]
set_output_delay {*}$outside -max 514 [get_ports px_valid]
set_output_delay {*}$outside -min 38 [get_ports px_valid]
set_output_delay {*}$outside -max 467 [get_ports px_data[*]]
set_output_delay {*}$outside -min 71 [get_ports px_data[*]]

# reset pipeline and instance number
set_input_delay {*}$outside -max 615 [get_ports {rst_n core_id[*]}]
set_input_delay {*}$outside -min 220 [get_ports {rst_n core_id[*]}]

# scan
set_input_delay {*}$outside -max 630 [get_ports scan_in[*]]
set_input_delay {*}$outside -min -9 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 610 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 43 [get_ports scan_out[*]]

# scan_en reaches the partitions through the top's own enable tree, later than a period. Only the flow times
# it, under the multicycle below.
set_input_delay {*}$outside -max 975 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

if {[info exists ::env(SCAN_EN_FREE)]} {
  # the flow leaves scan_en free so that the shift paths get hold repair. Its setup is checked over ten functional
  # cycles and its hold at the launching edge, because scan_en changes only between clock edges at least ten cycles
  # apart (asserted in the partition's scan bench). The rule covers the SE pins of clock gates alike.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
