# Floorplan hook

source $::env(FLOW_HOOKS)/checks.tcl

# Swap the flops, then bind the constraints to the new cells
source $::env(FLOW_HOOKS)/scan_swap.tcl
check_sdc_matches $::env(FLOW_SDC)
check_constrained $::env(REPORTS_DIR)/2_1_check_setup.rpt [expr {[info exists ::env(FLOW_UNTIMED)] ? $::env(FLOW_UNTIMED) : {}}]
