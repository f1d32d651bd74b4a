# tyne_mpa constraints, shift mode, standing alone: written by flow/views/flatten_sdc.tcl (make views) from flow/sdc/shift.sdc and the final database; do not edit

# ---- from flow/sdc/shift.sdc

# ---- from flow/sdc/tyne_mpa.tcl

# ---- from flow/sdc/clocks.tcl
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock slew
# Sign-off allows 150 ps at the register clock pins at the typical corner. The
# kit's clock buffers switch 1.54 times slower at the slow corner, so 0.20 ns
# on every clock pin there is 0.13 ns typical (doc/plan.rst, Clock tree).
set_max_transition -clock_path 0.20 [all_clocks]

# Test mode
# The mode ports hold one value for the whole of each sign-off mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---- from flow/sdc/environment.tcl

# Port drivers and loads
# The timing views are written without drivers, since write_timing_model would
# count the driving cell into every arc and the chip brings its own.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers. The project's SDC
# sources the sign-off SDC library /opt/signoff/sdc.tcl for that, whose at_mean_arrival
# gives each budget a -reference_pin at the register nearest the mean. This file
# stands alone, so the library's result is written out instead: the rise arrival at
# that register (late, early; ns) at each corner, as flow/views/sdc_timing.tcl
# measured it on the final database with this mode's constraints and the corner's
# SPEF. An input delay is its budget plus that arrival and an output delay its
# budget less it, late for -max and early for -min, which times every port as the
# reference pin does. Set tyne_corner to slow, typ or fast before reading this
# file (a sign-off run's SIGNOFF_CORNER serves too); the default is slow.
#   slow cfg_clk: u_cfg_port.hold_address[15]$_DFF_P_/CLK
#   slow clk: u_former.cheaper_q[109]$_DFF_P_/CLK
#   typ cfg_clk: u_cfg_port.hold_address[15]$_DFF_P_/CLK
#   typ clk: u_lane2.u_lut.read_data[32]$_DFF_P_/CLK
#   fast cfg_clk: u_cfg_port.hold_address[15]$_DFF_P_/CLK
#   fast clk: u_former.lane_pairing_q[11]$_SDFF_PP1_/CLK
if {![info exists ::tyne_corner] && [info exists ::SIGNOFF_CORNER]} {
  regexp {^(slow|typ|fast)} $::SIGNOFF_CORNER -> ::tyne_corner
}
if {![info exists ::tyne_corner]} { set ::tyne_corner slow }
switch -- $::tyne_corner {
  slow { array set tyne_arrival {cfg_clk,late 0.9259 cfg_clk,early 0.8377 clk,late 2.7567 clk,early 2.4942} }
  typ { array set tyne_arrival {cfg_clk,late 0.5742 cfg_clk,early 0.5195 clk,late 1.8056 clk,early 1.6336} }
  fast { array set tyne_arrival {cfg_clk,late 0.3753 cfg_clk,early 0.3395 clk,late 1.1985 clk,early 1.0844} }
  default { error "tyne_corner is one of slow, typ, fast, not $::tyne_corner" }
}

# ---- from flow/sdc/interfaces.tcl

# Resets
# In functional mode the reset pins are asynchronous and carry only the bound in
# crossings.tcl; a zero delay makes it count from the pin. In test modes the
# reset synchronizers are bypassed and the pins are ordinary clocked inputs.
# Every register takes its scan input while shifting and every reset is
# synchronous, so rst_n reaches no register in this mode and the tester holds
# it high. Through the test bypass it would otherwise time as a clk input into
# the front end's cfg_clk view of the core reset.
set_case_analysis 1 [get_ports rst_n]
set_input_delay -clock clk -max [expr {10.0 + $tyne_arrival(clk,late)}] [get_ports rst_n]
set_input_delay -clock clk -min [expr {0.0 + $tyne_arrival(clk,early)}] [get_ports rst_n]
set_input_delay -clock cfg_clk -max [expr {10.0 + $tyne_arrival(cfg_clk,late)}] [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min [expr {0.0 + $tyne_arrival(cfg_clk,early)}] [get_ports cfg_rst_n]

# Every port on a quarter of the tester cycle
set_input_delay -clock clk -max [expr {10.0 + $tyne_arrival(clk,late)}] [get_ports {st1_* st2_* st3_*}]
set_input_delay -clock clk -min [expr {0.0 + $tyne_arrival(clk,early)}] [get_ports {st1_* st2_* st3_*}]
set_input_delay -clock clk -max [expr {10.0 + $tyne_arrival(clk,late)}] [get_ports ovl_in_*]
set_input_delay -clock clk -min [expr {0.0 + $tyne_arrival(clk,early)}] [get_ports ovl_in_*]
set_input_delay -clock clk -max [expr {10.0 + $tyne_arrival(clk,late)}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -min [expr {0.0 + $tyne_arrival(clk,early)}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -max [expr {10.0 + $tyne_arrival(clk,late)}] [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min [expr {0.0 + $tyne_arrival(clk,early)}] [get_ports {scan_en test_mode}]
set_input_delay -clock cfg_clk -add_delay -max [expr {10.0 + $tyne_arrival(cfg_clk,late)}] [get_ports {scan_en test_mode}]
set_input_delay -clock cfg_clk -add_delay -min [expr {0.0 + $tyne_arrival(cfg_clk,early)}] [get_ports {scan_en test_mode}]
set_input_delay -clock cfg_clk -max [expr {10.0 + $tyne_arrival(cfg_clk,late)}] [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock cfg_clk -min [expr {0.0 + $tyne_arrival(cfg_clk,early)}] [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock cfg_clk -max [expr {10.0 + $tyne_arrival(cfg_clk,late)}] [get_ports {scan_in[8]}]
set_input_delay -clock cfg_clk -min [expr {0.0 + $tyne_arrival(cfg_clk,early)}] [get_ports {scan_in[8]}]
set_output_delay -clock clk -max [expr {10.0 - $tyne_arrival(clk,late)}] [get_ports cand_*]
set_output_delay -clock clk -min [expr {0.0 - $tyne_arrival(clk,early)}] [get_ports cand_*]
set_output_delay -clock clk -max [expr {10.0 - $tyne_arrival(clk,late)}] [get_ports ovl_out_*]
set_output_delay -clock clk -min [expr {0.0 - $tyne_arrival(clk,early)}] [get_ports ovl_out_*]
set_output_delay -clock clk -max [expr {10.0 - $tyne_arrival(clk,late)}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -min [expr {0.0 - $tyne_arrival(clk,early)}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock cfg_clk -max [expr {10.0 - $tyne_arrival(cfg_clk,late)}] [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock cfg_clk -min [expr {0.0 - $tyne_arrival(cfg_clk,early)}] [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock cfg_clk -max [expr {10.0 - $tyne_arrival(cfg_clk,late)}] [get_ports {scan_out[8]}]
set_output_delay -clock cfg_clk -min [expr {0.0 - $tyne_arrival(cfg_clk,early)}] [get_ports {scan_out[8]}]

# ---- from flow/sdc/crossings.tcl

# Crossings between clk and cfg_clk
# The register port hands requests to clk and acknowledges back through two-flop
# synchronizers, and address, write data and read data are held stable while the
# handshake is open. Every path between the two clocks is therefore bounded to one
# clk period of settling time instead of being timed as synchronous.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# Hold between the two clocks has no meaning across the synchronizers.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Acknowledge and read data back to cfg_clk, bounded as above.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# Hold across the synchronizers back to cfg_clk has no meaning either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
