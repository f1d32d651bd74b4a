# tyne_mpa constraints, scan capture mode
set tyne_mode capture
source flow/sdc/tyne_mpa.tcl

# At-speed capture runs with rst_n high, and reset patterns pulse it with the
# clocks stopped. Through the test bypass the pin would otherwise time as a clk
# input, half a period late after the tree's mean insertion delay, into the
# front end's cfg_clk view of the core reset, which leaves it no time.
set_case_analysis 1 [get_ports rst_n]
