# Functional mode at 800 MHz
set sdc_mode func
set func_period 1250.0
source [file join [file dirname [info script]] dcmp.sdc]
