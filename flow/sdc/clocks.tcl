# Clocks
if {$tyne_mode eq "shift"} {
  set clk_period 40.0
  set cfg_clk_period 40.0
} else {
  set clk_period 7.27
  set cfg_clk_period 25.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock slew
# Sign-off allows 150 ps at the register clock pins at the typical corner. The
# kit's clock buffers switch 1.54 times slower at the slow corner, so 0.20 ns
# on every clock pin there is 0.13 ns typical (doc/plan.rst, Clock tree).
set_max_transition -clock_path 0.20 [all_clocks]

# Test mode
# The mode ports hold one value for the whole of each sign-off mode.
switch $tyne_mode {
  func {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  capture {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  shift {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}
