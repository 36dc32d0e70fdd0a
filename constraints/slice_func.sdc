# Slice, functional mode, grade 900
set core_period 1111
set east_budget 710
set scan_mode func
source [file join [file dirname [info script]] slice.sdc]
