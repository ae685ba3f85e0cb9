# Write the Verilog netlist of a placed or routed DEF for the project's own simulations

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
exit
