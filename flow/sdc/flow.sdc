# tyne_mpa constraints for the implementation flow
# Functional clocks with scan_en and test_mode left free, so that timing repair
# also sees the shift and capture paths at the functional period.
set tyne_mode flow
source flow/sdc/tyne_mpa.tcl
