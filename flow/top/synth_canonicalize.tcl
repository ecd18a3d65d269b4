# yosys-slang declares a parameter on the black-boxed partition that its RTL
# does not have, and the netlist reader in OpenROAD rejects it on the instances,
# so every parameter of the black box is taken off its instances.
set text [tee -q -s result.string dump =vre_raycore]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
  setparam -unset $name t:vre_raycore
}
