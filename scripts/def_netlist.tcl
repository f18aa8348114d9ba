# the structural netlist of a placed or routed DEF, for the shift and reset simulations
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
write_verilog $::env(NETLIST)
