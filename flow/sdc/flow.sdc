# tyne_mpa constraints for the implementation flow
# Functional clocks with scan_en and test_mode left free, so that timing repair
# also sees the shift and capture paths at the functional period.
set tyne_mode flow
source flow/sdc/tyne_mpa.tcl

# Slew limit of the flow
# The library allows 2.5 ns, so long wires on small drivers passed repair_design
# while the paths through them missed by 0.8 ns at global route. Pins with lower
# limits, such as the SRAMs' 0.6 ns, keep them.
set_max_transition 1.0 [current_design]
