tb/axi_memory_model.sv
tb/axis_pixel_sink.sv
tb/axil_master.sv
tb/vre_top_tb.sv
