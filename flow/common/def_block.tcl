# A block read from its DEF in a session of its own, over the kit's LEFs: the
# technology, the standard cells of every threshold and the macros, each named
# by its LEF file or by its name in the kit.
source flow/common/kit.tcl

proc read_def_block {def macros} {
  global kit_platform
  read_lef $kit_platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    if {[file exists $macro]} {
      read_lef $macro
    } else {
      read_lef $kit_platform/lef/$macro.lef
    }
  }
  read_def $def
}
