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

# Resets
if {$tyne_mode eq "func"} {
  # rst_n and cfg_rst_n are asynchronous to both clocks and enter two-flop
  # synchronizers, so they carry a settling bound and no clocked budget.
  set_max_delay 7.27 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
  # The synchronizers resolve the reset edge, so hold from the reset pins is void.
  set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
} elseif {$tyne_mode eq "flow"} {
  # The same bound for rst_n. cfg_rst_n keeps the clocked budget that the scan
  # modes give it through the test bypass, which also covers the short wire
  # into its synchronizer.
  set_max_delay 7.27 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
