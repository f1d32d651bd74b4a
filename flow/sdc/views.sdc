# tyne_mpa constraints for the hand-off timing views, functional mode without port drivers
set tyne_mode func
set tyne_port_drivers 0
source flow/sdc/tyne_mpa.tcl
