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
