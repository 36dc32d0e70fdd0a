# Classifier top constraints

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan enable
if {$scan_mode eq "func"} {
    # Hold scan_en low in functional mode, so that only capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# APB crossings
set pclk_registers [all_registers -clock pclk]
set core_registers [all_registers -clock core_clk]
# The APB command and response words are held in registers that change only while the
# four-phase request and acknowledge, each behind a cls_sync, are both low. Bound the
# wires between the two clocks' registers to one core period and leave hold out,
# because capture never meets a change. Ports are left out: scan_en is timed against
# both clocks in shift mode, and no other port reaches the other clock's registers.
set_max_delay 1000 -ignore_clock_latency -from $pclk_registers -to [get_clocks core_clk]
# Hold does not apply to the held pclk words and the request synchronizer.
set_false_path -hold -from $pclk_registers -to [get_clocks core_clk]
# The same bound applies to the response words and the acknowledge in the other direction.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks pclk]
# Hold does not apply to the held core words and the acknowledge synchronizer.
set_false_path -hold -from $core_registers -to [get_clocks pclk]

# Budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# West headers
set_input_delay {*}$core_outside -max 445 [get_ports hdr_*]
set_input_delay {*}$core_outside -min 0 [get_ports hdr_*]

# Core reset
# The reset controller releases core_rst_n in the same cycle as the header extractor's,
# so the reset gets the headers' budget.
set_input_delay {*}$core_outside -max 445 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# East results
set_output_delay {*}$core_outside -max 500 [get_ports res_*]
set_output_delay {*}$core_outside -min 0 [get_ports res_*]

# APB
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Scan data moves only in shift mode, at 10 ns. In the functional modes the scan
# ports take 100 ps, which leaves the cycle to the wires to the north edge, and the
# flow gives scan_en a whole cycle for its tree. Chain 3 shifts on pclk and the
# other 51 on core_clk, and scan_en reaches the flip-flops of both clocks.
set scan_budget [dict get {func 100 flow 100 shift 2500} $scan_mode]
set enable_budget [dict get {func 100 flow 0 shift 2500} $scan_mode]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 52} {incr chain} {
    if {$chain != 3} {
        lappend core_scan_inputs "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $enable_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
# The enable changes only between shift and capture, and the shift mode times it at
# 10 ns against both clocks. Leave its setup out of the layout flow's functional
# timing, where it would pose as a crossing to pclk, and keep its hold for repair.
if {$scan_mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[3]}]
