# gatesyn synthesis of one level

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
puts "synthesis of $top into $out_dir"

set_thread_count $env(SYNTH_THREADS)

# Read the slow libraries, cells first and macros last
read_liberty $env(SYNTH_CELL_LIBS)
read_liberty $env(SYNTH_MACRO_LIBS)
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_WIRE_RC)

# Bar cells without a scan twin and the platform's weak cells
set_dont_use $env(SYNTH_DONT_USE)

# Read the RTL
set rtl_options {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options $env(SYNTH_RTL)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers

# Build XOR networks anew, because the key hash is written as a serial CRC, whose
# chain of gates as written takes about 2 ns.
set_design_rules -same_polarity -rebuild parities

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
puts "netlist $out_dir/$top.v"
