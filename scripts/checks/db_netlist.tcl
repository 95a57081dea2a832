# The netlist of a placed or routed database, for the checks that read netlists.
# Environment: DEF, LEFS (the technology LEF first), NETLIST to write.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
