# yosys-slang declares a parameter on the black-boxed partition that its RTL
# does not have, and the netlist reader in OpenROAD rejects it on the instances,
# so every parameter of the black box is taken off its instances.
set text [tee -q -s result.string dump =vre_raycore]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
  setparam -unset $name t:vre_raycore
}

# unpacked arrays become flops a word at a time here, before memory_share can
# join the writes of one cycle into one wide word. Joined, the flops of
# u_propagate.u_reduce.total and of the texel windows took names across words,
# and the RTL match paired them with the wrong bits.
memory_collect
memory_map

# every flop is kept, because opt_merge folds a register into another with the
# same next state (u_annotate.echo_shift[4:1] into shadow_shift[3:0]), and the
# RTL match then finds no partner for it or for the registers that it feeds.
setattr -set keep 1 t:$*ff*

# The row and column bounds of a brick (echo_last_* and shadow_last_* in the
# annotator and the dispatcher) have no reset and are loaded only with
# constants whose low bits are 1. With no start value, opt_dff takes those
# bits for constants and removes their flops (keep does not stop it once the
# enable slices them), and the RTL match then finds 57 registers whose next
# states differ from the RTL's from a start state where the bits hold 0. A
# start value of 0 here keeps the flops. The kit's flops have none, so
# top.mk takes the attribute out of the netlist after synthesis.
foreach module {vre_annotate* vre_dispatch*} {
  setattr -set init 4'b0000 $module/w:echo_last_y $module/w:echo_last_z
  setattr -set init 3'b000 $module/w:shadow_last_y $module/w:shadow_last_z
}
