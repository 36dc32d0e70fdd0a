# Slice, scan shift mode, both grades
set core_period 10000
set east_budget 710
set scan_mode shift
source [file join [file dirname [info script]] slice.sdc]
