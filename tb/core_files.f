tb/core_brick_driver.sv
tb/core_status_monitor.sv
tb/core_pixel_checker.sv
tb/vre_raycore_tb.sv
