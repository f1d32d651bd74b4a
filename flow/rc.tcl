# Wire RC by corner
# The kit's extraction rules are nominal, and sign-off times the slow corner with
# their capacitance times 1.12 and the fast corner with 0.88. The platform's wire
# estimates are scaled the same way, so that repair sees the sign-off corners.
set ::rc_factors {slow 1.12 fast 0.88}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach {rc_corner rc_factor} $::rc_factors {
  foreach line $rc_lines {
    if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
    set rc_args [lrange $line 1 end]
    set at [lsearch -exact $rc_args -capacitance]
    if {$at >= 0} {
      lset rc_args $at+1 [expr {[lindex $rc_args $at+1] * $rc_factor}]
    }
    [lindex $line 0] {*}$rc_args -corner $rc_corner
  }
}
