# Port timing of tyne_mpa at one corner, flat or through its Liberty view
# VIEW_KIND flat: the final database with the corner's Liberty and SPEF.
# VIEW_KIND model: the view VIEW_LIB alone, in a wrapper VIEW_WRAPPER whose top
# module has the block's ports.
# Both get the same plain constraints, so that only the timing differs: the
# functional clocks, ideal at the ports and propagated inside, scan_en and
# test_mode at 0, no port drivers or loads, no derates or uncertainty, and zero
# input and output delays. Writes VIEW_TSV, a line for each port and edge of
# the data (times in ns, to 0.01 ps):
#   output PORT rise|fall LATE EARLY WIRE  latest and earliest arrival from the
#                                          clock edge; WIRE (flat only) is the
#                                          delay of the port's net, from its
#                                          driver to the pin
#   input PORT rise|fall SETUP HOLD        the setup and hold figures against
#                                          the capturing clock's edge: its
#                                          period less the setup slack, and
#                                          the hold slack negated
set kind $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
if {$kind eq "flat"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(ODB_FILE)
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design tyne_mpa_view
}

set periods {clk 7.27 cfg_clk 25.0}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0 [all_outputs]
if {$kind eq "flat"} {
  read_spef $::env(VIEW_SPEF)
}

# Ports by clock, as in flow/sdc/interfaces.tcl
proc port_clock {name} {
  if {[regexp {^(cfg_|scan_(in|out)\[8\])} $name]} { return cfg_clk }
  return clk
}
set ports {}
foreach object [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $object]
  if {$name in {clk cfg_clk rst_n cfg_rst_n scan_en test_mode}} continue
  lappend ports [list $name $object [get_property $object direction]]
}
set ports [lsort -index 0 $ports]
foreach entry $ports {
  lassign $entry name object direction
  if {$direction eq "output"} {
    set_output_delay 0 -clock [port_clock $name] $object
  } else {
    set_input_delay 0 -clock [port_clock $name] $object
  }
}

proc ps {value} { format %.5f $value }

# Figures of the worst path of a query, taken at once: a later query frees it.
# {arrival, arrival at the pin before the end, slack}, or {} with no path.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set points [get_property $path points]
  return [list [get_property [lindex $points end] arrival] \
    [get_property [lindex $points end-1] arrival] [get_property $path slack]]
}

set out [open $::env(VIEW_TSV).tmp w]
foreach entry $ports {
  lassign $entry name object direction
  set period [dict get $periods [port_clock $name]]
  foreach edge {rise fall} {
    if {$direction eq "output"} {
      set late [worst -${edge}_to $object -path_delay max]
      set early [worst -${edge}_to $object -path_delay min]
      if {![llength $late] || ![llength $early]} {
        puts $out [join [list output $name $edge none none none] \t]
        continue
      }
      # The model's port has no net: the pin before it is the driver only flat
      set wire [expr {$kind eq "flat" ? [ps [expr {[lindex $late 0] - [lindex $late 1]}]] : "none"}]
      puts $out [join [list output $name $edge [ps [lindex $late 0]] [ps [lindex $early 0]] $wire] \t]
    } else {
      set late [worst -${edge}_from $object -path_delay max]
      set early [worst -${edge}_from $object -path_delay min]
      set setup [expr {[llength $late] ? [ps [expr {$period - [lindex $late 2]}]] : "none"}]
      set hold [expr {[llength $early] ? [ps [expr {-[lindex $early 2]}]] : "none"}]
      puts $out [join [list input $name $edge $setup $hold] \t]
    }
  }
}
close $out
file rename -force $::env(VIEW_TSV).tmp $::env(VIEW_TSV)
