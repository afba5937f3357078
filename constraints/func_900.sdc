# Functional mode of the 900 MHz speed grade
set sdc_mode func
set func_period 1111.0
source [file join [file dirname [info script]] dcmp.sdc]
