# tyne_mpa constraints, scan shift mode
set tyne_mode shift
source flow/sdc/tyne_mpa.tcl
