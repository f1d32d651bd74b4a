# After global placement: capture flops, then scan chains by location
source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
