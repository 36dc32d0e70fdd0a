# Classifier top, functional mode, grade 900
set core_period 1111
set scan_mode func
source [file join [file dirname [info script]] top.sdc]
