`verilator_config

// the four cores share one model, built once
hier_block -module "vre_raycore"
