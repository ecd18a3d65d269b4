source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(TOP_ROOT)/flow/common/scan.tcl
load_stage $::env(TOP_BUILD)/pins.odb

scan_swap_flops scan_en

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}

write_db $::env(TOP_BUILD)/scan_swap.odb
