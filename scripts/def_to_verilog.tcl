# Verilog netlist of a placed DEF, hardened blocks and macros as instances of their LEF views

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
