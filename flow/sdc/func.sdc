# tyne_mpa constraints, functional mode
set tyne_mode func
source flow/sdc/tyne_mpa.tcl
