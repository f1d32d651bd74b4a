# Metal-only change on a copy of the routed base (doc/eco.rst)
#
# The lines of ECO_FILE wire in spare cells. No cell is added, moved, resized
# or removed, and only the nets that gain or lose a pin lose their wires. The
# database is written as the variant's 6_1_fill.odb, with the base's SDC
# beside it. ECO_ROUTE=0 leaves the routing out, to try a change file in
# seconds.
source [file join [file dirname [file normalize [info script]]] .. flow spares.tcl]

set base_odb $::env(ECO_BASE)/6_final.odb
set eco_file $::env(ECO_FILE)
set routed [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set output $::env(RESULTS_DIR)
file mkdir $output
set summary_file $output/eco_changes.txt
set scan_pins {SCD SCE}
# Liberty's default_max_fanout, which binds clock leaves and tie cells too
set fanout_limit 8
set diode_cell sg13g2_antennanp

read_db $base_odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_count [llength [$block getInsts]]

# Reading the change file
# One command a line; # starts a comment and a trailing backslash continues
# the line. Words are split at white space only, so names keep their brackets
# and dollar signs.
proc read_commands {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set commands {}
  set pending ""
  set number 0
  foreach line [split $text \n] {
    incr number
    regsub {#.*$} $line "" line
    set line [string trim $line]
    if {[string index $line end] eq "\\"} {
      append pending " " [string range $line 0 end-1]
      continue
    }
    append pending " " $line
    set words [regexp -all -inline {\S+} $pending]
    set pending ""
    if {[llength $words]} {
      lappend commands [list $number $words]
    }
  }
  return $commands
}

# Words after a keyword up to the next keyword
proc clause {words keyword} {
  set at [lsearch -exact $words $keyword]
  if {$at < 0} { return {} }
  set found {}
  foreach word [lrange $words $at+1 end] {
    if {$word in {near tied loads}} break
    lappend found $word
  }
  return $found
}

# Names as written in a netlist or as the database holds them
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  if {[info exists ::labels($name)]} { return $::labels($name) }
  error "no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}

proc find_pin {name} {
  set at [string last / $name]
  if {$at < 1} { error "$name is not INSTANCE/PIN" }
  set inst [find_inst [string range $name 0 $at-1]]
  set iterm [$inst findITerm [string range $name $at+1 end]]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin [string range $name $at+1 end]" }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point in database units from "X Y" in um or an instance name
proc point {words} {
  global units
  if {[llength $words] == 2 && [string is double [lindex $words 0]] && [string is double [lindex $words 1]]} {
    return [list [expr {round([lindex $words 0] * $units)}] [expr {round([lindex $words 1] * $units)}]]
  }
  if {[llength $words] == 1} {
    return [centre [find_inst [lindex $words 0]]]
  }
  error "near takes X Y in um or an instance, not '$words'"
}

proc loads_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Spares
# The pool is read once, before any change, so that a spare that an earlier
# line has taken is never offered again.
set pool {}
foreach inst [unused_spares] {
  dict lappend pool [[$inst getMaster] getName] $inst
}

proc take_spare {cell point} {
  global pool units
  if {![dict exists $pool $cell] || [llength [dict get $pool $cell]] == 0} {
    error "no unused spare $cell left"
  }
  lassign $point x y
  set best ""
  foreach inst [dict get $pool $cell] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set pool $cell [lsearch -all -inline -not -exact [dict get $pool $cell] $best]
  $best setDoNotTouch 0
  lappend ::used $best
  note [format "spare %s (%s) at %.2f um from the point asked" [$best getName] $cell \
    [expr {double($best_distance) / $units}]]
  return $best
}

proc note {text} {
  puts "ECO: $text"
  lappend ::notes $text
}

# Connections
# A pin that leaves a tie net leaves the tie cell with its other loads.
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    if {![dict exists $::touched [$net getName]]} {
      dict set ::touched [$net getName] [load_count $net]
    }
    dict set ::dirty [$net getName] 1
  }
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  touch $net
  $iterm disconnect
}

proc attach {iterm net} {
  detach $iterm
  [$iterm getInst] setDoNotTouch 0
  touch $net
  $iterm connect $net
}

proc new_net {name} {
  set net [find_net $name]
  if {$net ne "NULL"} { error "net $name exists already" }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  set pins [signal_pins $inst out]
  if {[llength $pins] != 1} { error "[$inst getName] has [llength $pins] outputs, not one" }
  return [lindex $pins 0]
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc check_loads {loads net} {
  global scan_pins
  set iterms {}
  foreach name $loads {
    set iterm [find_pin $name]
    if {[$iterm getNet] ne $net} { error "$name is not on [$net getName]" }
    if {![$iterm isInputSignal]} { error "$name is not an input" }
    if {[pin_name $iterm] in $scan_pins} { error "$name is a scan pin, which stays on the chain" }
    lappend iterms $iterm
  }
  if {![llength $iterms]} { error "no loads named" }
  return $iterms
}

# Commands
proc do_clone {words} {
  global scan_pins
  set original [find_inst [lindex $words 1]]
  set cell [lindex $words 2]
  set output [output_pin $original]
  set loads [check_loads [clause $words loads] [$output getNet]]
  set near [clause $words near]
  set spare [take_spare $cell [expr {[llength $near] ? [point $near] : [centre $original]}]]
  set tied [clause $words tied]
  foreach iterm [signal_pins $spare in] {
    set pin [pin_name $iterm]
    if {$pin in $tied} continue
    set from [$original findITerm $pin]
    if {$from eq "NULL" || [$from getNet] eq "NULL"} {
      error "[$original getName] has no connected pin $pin for [$spare getName]"
    }
    attach $iterm [$from getNet]
  }
  set net [new_net "[$spare getName]_[pin_name [output_pin $spare]]"]
  attach [output_pin $spare] $net
  foreach iterm $loads {
    attach $iterm $net
  }
  set far 0
  foreach iterm [concat $loads [list $output]] {
    lassign [centre [$iterm getInst]] x y
    lassign [centre $spare] spare_x spare_y
    set far [expr {max($far, abs($x - $spare_x) + abs($y - $spare_y))}]
  }
  note [format "clone of %s on %s drives %d loads, all within %.1f um of it with the original" \
    [$original getName] [$spare getName] [llength $loads] [expr {double($far) / $::units}]]
}

proc do_insert {words} {
  set net [find_net [lindex $words 1]]
  if {$net eq "NULL"} { error "no net [lindex $words 1]" }
  set cells {}
  foreach word [lrange $words 2 end] {
    if {$word in {near loads}} break
    lappend cells $word
  }
  set loads [check_loads [clause $words loads] $net]
  set near [clause $words near]
  set where [expr {[llength $near] ? [point $near] : [loads_centre $loads]}]
  set driving $net
  foreach cell $cells {
    set spare [take_spare $cell $where]
    set inputs [signal_pins $spare in]
    if {[llength $inputs] != 1} { error "$cell has [llength $inputs] inputs, not one" }
    attach [lindex $inputs 0] $driving
    set driving [new_net "[$spare getName]_[pin_name [output_pin $spare]]"]
    attach [output_pin $spare] $driving
  }
  foreach iterm $loads {
    attach $iterm $driving
  }
  note "[join $cells {, }] on [$net getName] before [llength $loads] loads"
}

proc do_spare {words} {
  lassign $words - label cell
  set near [clause $words near]
  if {![llength $near]} { error "spare needs near X Y or near INSTANCE" }
  set ::labels($label) [take_spare $cell [point $near]]
}

proc do_connect {words} {
  lassign $words - pin name
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [new_net $name]
  }
  attach [find_pin $pin] $net
  note "$pin onto [$net getName]"
}

proc do_disconnect {words} {
  foreach pin [lrange $words 1 end] {
    detach [find_pin $pin]
    note "$pin off its net"
  }
}

# Routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# The nets given, or those touched since the last call
proc unroute {{names ""}} {
  set block [ord::get_db_block]
  if {$names eq ""} {
    set names [dict keys $::dirty]
    set ::dirty {}
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# An ECO's detailed route can stop on a pin without an access point
# (DRT-1231) on a net that was not touched. That net loses its wires too and
# the route runs again.
proc route_detailed {} {
  global output
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $output/eco_drc.rpt -verbose 1} message]} {
      return
    }
    if {![string match *1231* $message]} { error $message }
    set nets {}
    foreach word [regexp -all -inline {\S+/\S+} [access_errors $message]] {
      if {![catch {find_pin [string trim $word {().,}]} iterm] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {![llength $nets]} { error "DRT-1231 without a pin that can be found: $message" }
    note "DRT-1231: routing again without the wires of [join [lsort -unique $nets] {, }]"
    global_route -start_incremental
    unroute $nets
    global_route -end_incremental
  }
  error "detailed_route stopped on DRT-1231 three times"
}

# The message as logged names the pin; the error may carry only the code.
proc access_errors {message} {
  set text $message
  if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
    set handle [open $::env(ECO_LOG)]
    foreach line [split [read $handle] \n] {
      if {[string match *DRT-1231* $line]} { append text " " $line }
    }
    close $handle
  }
  return $text
}

proc antenna_nets {} {
  global output
  set report $output/eco_antennas.log
  if {[check_antennas -report_file $report] == 0} { return {} }
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} { lappend nets $name }
  }
  close $handle
  if {![llength $nets]} { error "antenna violations without a net in $report" }
  return [lsort -unique $nets]
}

# Edits
set used {}
set notes {}
set touched {}
set dirty {}
if {$routed} {
  global_route -start_incremental
}
foreach command [read_commands $eco_file] {
  lassign $command line words
  set verb [lindex $words 0]
  if {$verb ni {clone insert spare connect disconnect}} {
    error "$eco_file:$line: unknown command $verb"
  }
  if {[catch {do_$verb $words} message]} {
    error "$eco_file:$line: $message"
  }
}
if {![llength $used] && ![dict size $touched]} {
  error "$eco_file changes nothing"
}
if {[llength [$block getInsts]] != $cell_count} {
  error "the cell count changed from $cell_count to [llength [$block getInsts]]"
}
dict for {name before} $touched {
  set loads [load_count [$block findNet $name]]
  if {$loads > $fanout_limit && $loads > $before} {
    error "$name would drive $loads loads, over the fanout limit of $fanout_limit"
  }
}
foreach inst $used {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "spare [$inst getName] is [$inst getPlacementStatus], not FIRM"
  }
}

if {$routed} {
  unroute
  global_route -end_incremental
  route_detailed

  # Antennas
  # A jumper to a higher layer first, then an unused spare diode beside the
  # net's loads; no cell is added.
  set nets [antenna_nets]
  if {[llength $nets]} {
    note "antenna violations on [join $nets {, }]: jumpers"
    repair_antennas -jumper_only
    unroute $nets
    route_detailed
  }
  for {set pass 0} {$pass < 2 && [llength [set nets [antenna_nets]]]} {incr pass} {
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set diode [take_spare $diode_cell [loads_centre $loads]]
      attach [lindex [signal_pins $diode in] 0] $net
      note "spare diode [$diode getName] on $name"
    }
    unroute
    global_route -end_incremental
    route_detailed
  }
  if {[llength [antenna_nets]]} {
    error "antenna violations left after jumpers and spare diodes"
  }
  set handle [open $output/eco_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  if {$violations} {
    error "$violations routing violations left, see $output/eco_drc.rpt"
  }
}

# Record
set handle [open $summary_file w]
puts $handle "# Changes of [file tail $eco_file] on $base_odb"
foreach text $notes {
  puts $handle $text
}
puts $handle "spares used [llength $used]: [join [lmap inst $used {$inst getName}] { }]"
puts $handle "nets routed again [dict size $touched]: [join [lsort [dict keys $touched]] { }]"
close $handle
puts "ECO: [llength $used] spares wired in, [dict size $touched] nets routed again"

# The database goes last: make takes it as the sign that the script passed.
file copy -force $::env(ECO_BASE)/6_final.sdc $output/6_1_fill.sdc
write_db $output/6_1_fill.tmp.odb
file rename -force $output/6_1_fill.tmp.odb $output/6_1_fill.odb
