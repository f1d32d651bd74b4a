# Shared constraints of tyne_mpa, by clock and by interface

source flow/sdc/clocks.tcl
source flow/sdc/environment.tcl

source /opt/signoff/sdc.tcl
source flow/sdc/interfaces.tcl
source flow/sdc/crossings.tcl
