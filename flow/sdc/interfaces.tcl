# Port groups
set station_inputs [get_ports {st1_* st2_* st3_*}]
set candidate_outputs [get_ports {cand_*}]
set overlap_inputs [get_ports {ovl_in_*}]
set overlap_outputs [get_ports {ovl_out_*}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set mode_inputs [get_ports {scan_en test_mode}]

# Chains 0 to 7 shift on clk and chain 8 on cfg_clk.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_input_cfg [get_ports {scan_in[8]}]
set scan_output_cfg [get_ports {scan_out[8]}]

set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival cfg_clk]

# Resets
# In functional mode the reset pins are asynchronous and carry only the bound in
# crossings.tcl; a zero delay makes it count from the pin. In test modes the
# reset synchronizers are bypassed and the pins are ordinary clocked inputs.
if {$tyne_mode eq "func"} {
  set_input_delay {*}$outside 0.0 [get_ports rst_n]
  set_input_delay {*}$outside_cfg 0.0 [get_ports cfg_rst_n]
} elseif {$tyne_mode eq "shift"} {
  # Every register takes its scan input while shifting and every reset is
  # synchronous, so rst_n reaches no register in this mode and the tester holds
  # it high. Through the test bypass it would otherwise time as a clk input into
  # the front end's cfg_clk view of the core reset.
  set_case_analysis 1 [get_ports rst_n]
  set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
  set_input_delay {*}$outside_cfg -max 10.0 [get_ports cfg_rst_n]
  set_input_delay {*}$outside_cfg -min 0.0 [get_ports cfg_rst_n]
} elseif {$tyne_mode eq "flow"} {
  # The flow times what some sign-off mode times. rst_n is asynchronous in
  # functional mode and held high in both test modes, so it starts no path
  # through the test bypass, the multiplexer that the synchronizer's second
  # flop drives (its output is the core reset net, which synthesis may
  # rename). cfg_rst_n is a clocked input through its bypass in shift and
  # capture, and asynchronous into its synchronizer in functional mode
  # (crossings.tcl).
  set_input_delay {*}$outside 0.0 [get_ports rst_n]
  set bypass_loads [get_pins -of_objects [get_nets -of_objects [get_pins {u_core_reset.stage2_q*/Q}]] -filter "direction==input"]
  set_false_path -from [get_ports rst_n] -through [get_pins -of_objects [get_cells -of_objects $bypass_loads] -filter "direction==output"]
  set_input_delay {*}$outside_cfg -max 10.0 [get_ports cfg_rst_n]
  set_input_delay {*}$outside_cfg -min 0.0 [get_ports cfg_rst_n]
} else {
  set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
  set_input_delay {*}$outside_cfg -max 10.0 [get_ports cfg_rst_n]
  set_input_delay {*}$outside_cfg -min 0.0 [get_ports cfg_rst_n]
}

if {$tyne_mode eq "shift"} {
  # Every port on a quarter of the tester cycle
  set_input_delay {*}$outside -max 10.0 $station_inputs
  set_input_delay {*}$outside -min 0.0 $station_inputs
  set_input_delay {*}$outside -max 10.0 $overlap_inputs
  set_input_delay {*}$outside -min 0.0 $overlap_inputs
  set_input_delay {*}$outside -max 10.0 $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_input_delay {*}$outside -max 10.0 $mode_inputs
  set_input_delay {*}$outside -min 0.0 $mode_inputs
  set_input_delay {*}$outside_cfg -add_delay -max 10.0 $mode_inputs
  set_input_delay {*}$outside_cfg -add_delay -min 0.0 $mode_inputs
  set_input_delay {*}$outside_cfg -max 10.0 $register_inputs
  set_input_delay {*}$outside_cfg -min 0.0 $register_inputs
  set_input_delay {*}$outside_cfg -max 10.0 $scan_input_cfg
  set_input_delay {*}$outside_cfg -min 0.0 $scan_input_cfg

  set_output_delay {*}$outside -max 10.0 $candidate_outputs
  set_output_delay {*}$outside -min 0.0 $candidate_outputs
  set_output_delay {*}$outside -max 10.0 $overlap_outputs
  set_output_delay {*}$outside -min 0.0 $overlap_outputs
  set_output_delay {*}$outside -max 10.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
  set_output_delay {*}$outside_cfg -max 10.0 $register_outputs
  set_output_delay {*}$outside_cfg -min 0.0 $register_outputs
  set_output_delay {*}$outside_cfg -max 10.0 $scan_output_cfg
  set_output_delay {*}$outside_cfg -min 0.0 $scan_output_cfg
} else {
  # Stations
  set_input_delay {*}$outside -max 3.3 $station_inputs
  set_input_delay {*}$outside -min 0.0 $station_inputs

  # Candidates
  set_output_delay {*}$outside -max 3.6 $candidate_outputs
  set_output_delay {*}$outside -min 0.0 $candidate_outputs

  # Overlap exchange
  set_input_delay {*}$outside -max 4.7 $overlap_inputs
  set_input_delay {*}$outside -min 0.0 $overlap_inputs
  set_output_delay {*}$outside -max 4.7 $overlap_outputs
  set_output_delay {*}$outside -min 0.0 $overlap_outputs

  # Register port
  set_input_delay {*}$outside_cfg -max 10.0 $register_inputs
  set_input_delay {*}$outside_cfg -min 0.0 $register_inputs
  set_output_delay {*}$outside_cfg -max 10.0 $register_outputs
  set_output_delay {*}$outside_cfg -min 0.0 $register_outputs

  # Test and scan ports, half of the period
  set half_clk [expr {0.5 * $clk_period}]
  set half_cfg_clk [expr {0.5 * $cfg_clk_period}]
  if {$tyne_mode eq "flow"} {
    # scan_en and test_mode are static in functional use, and in shift they have a
    # quarter of the 40 ns cycle. Half of cfg_clk's period alone would exceed the
    # 7.27 ns bound between the clocks and steer repair after the tree, so the flow
    # times them from the clock edge.
    set_input_delay {*}$outside 0.0 $mode_inputs
    set_input_delay {*}$outside_cfg -add_delay 0.0 $mode_inputs
  } else {
    set_input_delay {*}$outside -max $half_clk $mode_inputs
    set_input_delay {*}$outside -min 0.0 $mode_inputs
    set_input_delay {*}$outside_cfg -add_delay -max $half_cfg_clk $mode_inputs
    set_input_delay {*}$outside_cfg -add_delay -min 0.0 $mode_inputs
  }
  set_input_delay {*}$outside -max $half_clk $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max $half_clk $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
  set_input_delay {*}$outside_cfg -max $half_cfg_clk $scan_input_cfg
  set_input_delay {*}$outside_cfg -min 0.0 $scan_input_cfg
  set_output_delay {*}$outside_cfg -max $half_cfg_clk $scan_output_cfg
  set_output_delay {*}$outside_cfg -min 0.0 $scan_output_cfg
}
