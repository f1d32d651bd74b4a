# Port drivers and loads
# The timing views are written without drivers, since write_timing_model would
# count the driving cell into every arc and the chip brings its own.
if {![info exists tyne_port_drivers] || $tyne_port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
