# Clock arrivals and port slacks of one mode at one corner, in a session of its own
# Reads the Liberty of VIEW_CORNER alone, the final database, the VIEW_SDC (a
# mode's SDC of flow/sdc, or a stand-alone one of the views) and the SPEF of the
# corner, as a sign-off run does, and writes VIEW_TSV:
#   arrival CLOCK PIN LATE EARLY  the rise arrival at the register that the
#                                 sign-off SDC library took as the mean (with a
#                                 flow/sdc file only)
#   slack PORT max|min SLACK      the worst setup or hold slack of the port's paths
#   worst GROUP max|min SLACK     the worst slack of each clock
# Times in ns, to 0.1 ps.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
# A stand-alone SDC of the views takes its corner from tyne_corner
set ::tyne_corner $corner
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

proc ns {value} {
  if {$value eq "" || abs($value) > 1e20} { return none }
  format %.4f $value
}

set out [open $::env(VIEW_TSV).tmp w]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    puts $out [join [list arrival $clock $pin [format %.4f $late] [format %.4f $early]] \t]
  }
}
set ports {}
foreach object [concat [all_inputs] [all_outputs]] {
  lappend ports [list [get_full_name $object] $object]
}
foreach entry [lsort -index 0 $ports] {
  lassign $entry port object
  set side [expr {[get_property $object direction] eq "output" ? "-to" : "-from"}]
  foreach delay {max min} {
    set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
    set slack none
    if {[llength $paths]} { set slack [ns [get_property [lindex $paths 0] slack]] }
    puts $out [join [list slack $port $delay $slack] \t]
  }
}
foreach object [all_clocks] {
  set clock [get_full_name $object]
  foreach delay {max min} {
    set paths [find_timing_paths -to $object -path_delay $delay -group_path_count 1]
    set slack none
    if {[llength $paths]} { set slack [ns [get_property [lindex $paths 0] slack]] }
    puts $out [join [list worst $clock $delay $slack] \t]
  }
}
close $out
file rename -force $::env(VIEW_TSV).tmp $::env(VIEW_TSV)
