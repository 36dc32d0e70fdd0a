# Lookup slice constraints

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Scan enable
if {$scan_mode eq "func"} {
    # Hold scan_en low in functional mode, so that only capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# SRAM derates
# The SRAM views are typical only, so their cell delays take twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West headers
set_input_delay {*}$outside -max 525 [get_ports hdr_*]
set_input_delay {*}$outside -min 0 [get_ports hdr_*]

# East inputs
# The east data ports take $east_budget outside the slice, which the mode file sets from
# the grade's period: 300 ps stay inside and about 65 ps go to skew and derate.
# slice_id is tied at the top, so its budget is never used; it is timed like the
# other east inputs to keep it out of the exception list.
set east_inputs [get_ports {cfg_valid cfg_addr* cfg_wdata* ctl_pause ts_count* slice_id*}]
set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs

# The reset's share outside the slice is fixed in ps at every grade: the top's 445 ps
# port budget, 200 ps for its buffered net of about 300 um to the six slices, 40 ps of
# skew between the levels and 25 ps of clock derate.
set_input_delay {*}$outside -max 710 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# East outputs
set east_outputs [get_ports {res_* cfg_ready sts_*}]
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Scan ports
# Scan data moves only in shift mode, at 10 ns. In the functional modes the scan
# ports keep the east budget, and the flow gives scan_en a whole cycle for its tree.
set scan_budget [dict get [list func $east_budget flow $east_budget shift 2500] $scan_mode]
set enable_budget [dict get [list func $east_budget flow 0 shift 2500] $scan_mode]
set_input_delay {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
