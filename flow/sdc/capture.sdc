# tyne_mpa constraints, scan capture mode
set tyne_mode capture
source flow/sdc/tyne_mpa.tcl
