# Hand-off constraints in a plain timer

# Read the views, the netlist and its parasitics
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# Read the copy and write back what the timer holds.
# Write it in ns, the unit of sign-off's own record, to compare line by line.
read_sdc $::env(CHECK_SDC)
set_cmd_units -time ns
write_sdc -no_timestamp -digits 6 $::env(CHECK_WRITTEN)
puts "handoff-sdc: read $::env(CHECK_SDC)"
