# tyne_mpa constraints for the hand-off timing views, functional mode without port drivers
set tyne_mode func
set tyne_port_drivers 0
source flow/sdc/tyne_mpa.tcl

# No port loads either: write_timing_model tables each output's delay by the
# load that the chip puts on it (environment.tcl's set_load is for the block's
# own sign-off).
set_load 0 [all_outputs]
