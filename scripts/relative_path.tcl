# A path relative to the project's root ($root), symbolic links kept
proc relative {path} {
  global root
  set parts {}
  foreach part [file split [file join [pwd] $path]] {
    if {$part eq "."} continue
    if {$part eq ".."} {
      set parts [lrange $parts 0 end-1]
      continue
    }
    lappend parts $part
  }
  set base [file split $root]
  set common 0
  while {$common < [llength $base] && [lindex $parts $common] eq [lindex $base $common]} {
    incr common
  }
  return [join [concat [lrepeat [expr {[llength $base] - $common}] ..] [lrange $parts $common end]] /]
}
