# After global placement: capture flops, scan chains by location, then shared
# tie cells
source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] tie_share.tcl]
