# Classifier top, scan shift mode, both grades
set core_period 10000
set scan_mode shift
source [file join [file dirname [info script]] top.sdc]
