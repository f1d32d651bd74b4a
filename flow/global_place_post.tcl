# After global placement: capture flops, scan chains by location, spare cells,
# shared tie cells, then dont_touch on the spare gates. The spares come after
# the stitching, so that no chain takes a spare scan flop, and ahead of the
# sharing, so that shared tie cells serve their inputs; dont_touch comes last,
# since the sharing reconnects pins, which OpenDB refuses on a dont_touch
# instance (ODB-0370).
source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_insert.tcl]
spare_insert
source [file join [file dirname [info script]] tie_share.tcl]
spare_protect
