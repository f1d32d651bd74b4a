# Stand-alone SDC of one mode, from the mode's SDC of flow/sdc (run in tclsh)
#   tclsh flatten_sdc.tcl MODE ROOT OUT ARRIVALS...
# Each ARRIVALS file is the TSV that sdc_timing.tcl wrote for MODE at one
# corner, named *_CORNER.tsv. The mode's file and each file it sources are run
# in this interpreter, where every SDC command only writes itself out with the
# values that the Tcl around it gave, and each object query writes itself as the
# query; so the output has no Tcl logic but the corner table, and sources
# nothing. Each command is preceded by the comment block that stands above it,
# or above the block that holds it, in its file.
#
# The sign-off SDC library /opt/signoff/sdc.tcl is not sourced. Its at_mean_arrival
# makes a port budget count from the clock arrival at the register nearest the
# mean (a -reference_pin); here each budget is written as a plain delay on the
# clock, plus (inputs) or less (outputs) that register's arrival at the corner,
# late for -max and early for -min, as OpenSTA takes it. A constraint that
# names neither -max nor -min is written as the two.

lassign $argv mode root out_file
set arrival_files [lmap path [lrange $argv 3 end] { file normalize $path }]
set out_file [file normalize $out_file]
if {$mode eq "" || $out_file eq "" || ![llength $arrival_files]} {
  puts stderr "usage: tclsh flatten_sdc.tcl MODE ROOT OUT ARRIVALS..."
  exit 2
}
cd $root

# Arrivals by corner: corner -> clock -> {pin late early}
set arrivals {}
foreach path $arrival_files {
  if {![regexp {_(slow|typ|fast)\.tsv$} $path -> corner]} {
    error "$path is not named *_slow.tsv, *_typ.tsv or *_fast.tsv"
  }
  set in [open $path]
  foreach line [split [read $in] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "arrival"} {
      dict set arrivals $corner [lindex $fields 1] [lrange $fields 2 4]
    }
  }
  close $in
}
set corners [lmap corner {slow typ fast} { expr {[dict exists $arrivals $corner] ? $corner : [continue]} }]
if {![llength $corners]} {
  error "no clock arrivals in [join $arrival_files {, }]"
}

set lines {}
set emitted {}
set file_stack {}

# The comment block above a command, or above the blocks that hold it. Going
# up from the command, a line that opens a block holding it (if, else, a switch
# branch) is passed, and so are sibling blocks and variable settings; comments
# at the command's level are taken, up to a blank line or other code there.
proc comments_above {file line} {
  global file_lines emitted
  if {![info exists file_lines($file)]} {
    set in [open $file]
    set file_lines($file) [split [read $in] \n]
    close $in
  }
  set found {}
  set level 0
  set lowest 0
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set source_line [string trim [lindex $file_lines($file) $at]]
    if {[string match #* $source_line]} {
      if {$level > $lowest} continue
      if {[dict exists $emitted $file:$at]} break
      set found [linsert $found 0 [list $at $source_line]]
      continue
    }
    # Braces that open and close on the line count for nothing
    set bare $source_line
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    set opens [regexp -all {\{} $bare]
    set closes [regexp -all {\}} $bare]
    set level [expr {$level - $opens}]
    set enclosing [expr {$level < $lowest}]
    if {$enclosing} { set lowest $level }
    set level [expr {$level + $closes}]
    if {$level > $lowest || $opens || [string match {set *} $source_line]} continue
    break
  }
  set block {}
  foreach entry $found {
    lassign $entry at comment
    dict set emitted $file:$at 1
    lappend block $comment
  }
  return $block
}

proc caller_site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file tail [dict get $frame file]] ne "flatten_sdc.tcl"} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {}
}

proc word {value} {
  if {[string match {\[*\]} $value] || [regexp {^[-+\w.*:/]+$} $value]} { return $value }
  return "{$value}"
}

proc emit {command args} {
  global lines
  set site [caller_site]
  if {[llength $site]} {
    set block [comments_above {*}$site]
    if {[llength $block]} {
      lappend lines "" {*}$block
    }
  }
  lappend lines [join [concat [list $command] [lmap value $args { word $value }]] " "]
}

# Object queries write themselves
proc query {name args} {
  return "\[[join [concat [list $name] [lmap value $args { word $value }]] { }]\]"
}
foreach name {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks
              all_registers current_design} {
  interp alias {} $name {} query $name
}

# Commands that only write themselves
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_case_analysis set_driving_cell
                 set_load set_timing_derate set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_clock_groups set_max_transition set_max_capacitance
                 set_max_fanout set_disable_timing set_input_transition} {
  proc $command {args} "emit [list $command] {*}\$args"
}

# The library's budgets
proc at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin @mean_arrival]
}
proc mean_clock_arrival {args} {
  error "mean_clock_arrival has no stand-alone form here; use at_mean_arrival"
}

proc port_delay {command args} {
  global arrivals
  set clock ""
  set reference ""
  set sides {}
  set rest {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set value [lindex $args $at]
    switch -- $value {
      -clock { set clock [lindex $args [incr at]] }
      -reference_pin { set reference [lindex $args [incr at]] }
      -max - -min { lappend sides [string range $value 1 end] }
      default { lappend rest $value }
    }
  }
  if {$reference ne "@mean_arrival"} {
    if {$reference ne ""} { error "$command: a -reference_pin other than at_mean_arrival's" }
    emit $command {*}$args
    return
  }
  # rest: options, then the delay and the objects
  set objects [lindex $rest end]
  set delay [lindex $rest end-1]
  set options [lrange $rest 0 end-2]
  if {![llength $sides]} { set sides {max min} }
  foreach side $sides {
    set time [expr {$side eq "max" ? "late" : "early"}]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set value "\[expr {$delay $sign \$tyne_arrival($clock,$time)}\]"
    emit $command -clock $clock {*}$options -$side $value $objects
  }
}
proc set_input_delay {args} { port_delay set_input_delay {*}$args }
proc set_output_delay {args} { port_delay set_output_delay {*}$args }

# Sources: the library is replaced by the corner table, other files are run here
rename source tcl_source
proc source {path} {
  global lines arrivals corners file_stack
  if {$path eq "/opt/signoff/sdc.tcl"} {
    lappend lines "" \
      "# Port budgets count from the mean clock arrival at the registers. The project's SDC" \
      "# sources the sign-off SDC library /opt/signoff/sdc.tcl for that, whose at_mean_arrival" \
      "# gives each budget a -reference_pin at the register nearest the mean. This file" \
      "# stands alone, so the library's result is written out instead: the rise arrival at" \
      "# that register (late, early; ns) at each corner, as flow/views/sdc_timing.tcl" \
      "# measured it on the final database with this mode's constraints and the corner's" \
      "# SPEF. An input delay is its budget plus that arrival and an output delay its" \
      "# budget less it, late for -max and early for -min, which times every port as the" \
      "# reference pin does. Set tyne_corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end] before reading this" \
      "# file (a sign-off run's SIGNOFF_CORNER serves too); the default is slow."
    foreach corner $corners {
      dict for {clock values} [dict get $arrivals $corner] {
        lassign $values pin late early
        lappend lines "#   $corner $clock: $pin"
      }
    }
    lappend lines \
      "if {!\[info exists ::tyne_corner\] && \[info exists ::SIGNOFF_CORNER\]} {" \
      "  regexp {^(slow|typ|fast)} \$::SIGNOFF_CORNER -> ::tyne_corner" \
      "}" \
      "if {!\[info exists ::tyne_corner\]} { set ::tyne_corner slow }" \
      "switch -- \$::tyne_corner {"
    foreach corner $corners {
      set entries {}
      dict for {clock values} [dict get $arrivals $corner] {
        lassign $values pin late early
        lappend entries $clock,late $late $clock,early $early
      }
      lappend lines "  $corner { array set tyne_arrival {$entries} }"
    }
    lappend lines "  default { error \"tyne_corner is one of [join $corners {, }], not \$::tyne_corner\" }" "}"
    return
  }
  lappend file_stack $path
  lappend lines "" "# ---- from $path"
  uplevel #0 [list tcl_source $path]
  set file_stack [lrange $file_stack 0 end-1]
}

lappend lines "# tyne_mpa constraints, $mode mode, standing alone: written by flow/views/flatten_sdc.tcl (make views) from flow/sdc/$mode.sdc and the final database; do not edit"
source flow/sdc/$mode.sdc

set out [open $out_file.tmp w]
puts $out [join $lines \n]
close $out
file rename -force $out_file.tmp $out_file
