# Clock tree by level and cell type, with its power at the given loads
#
# openroad -no_init -exit scripts/clock_tree_table.tcl, with
#   TREE_ODB       database (the tree stage's or the final one)
#   TREE_SPEF      typical-corner SPEF; empty: the placement estimate at the
#                  typical corner (the platform's wire RC)
#   TREE_SAIFS     name=file ..., each a SAIF of the bench on the views'
#                  netlist (make power writes them), read with the harness
#                  scope
#   TREE_ACTIVITY  saif: every annotated pin keeps the SAIF's activity (the
#                  database is the one that the SAIF was written on);
#                  tree: the pins of the clock network lose their annotation,
#                  and the clock and the gates' enables set their activity
#                  (another database of the same synthesis, such as a tree
#                  variant)
#   TREE_OUT       table file, written last
#
# A tree cell is a buffer, inverter or clock gate on a net that a clock port
# (clk, cfg_clk) reaches through such cells. Its level counts the tree cells
# from the port,
# the first below the port being level 1. A row sums the cells of one level
# and master: count, sinks (input pins on their output nets), mean load (pin
# and wire capacitance of the output net), mean wire length (routed length
# where the net has wires, else the half perimeter of its pins), and power
# (internal plus switching plus leakage of the cell, its output net's
# switching included) under each SAIF. The last lines compare the rows' sum
# with OpenSTA's clock group.

foreach name {TREE_ODB TREE_SAIFS TREE_ACTIVITY TREE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree_table.tcl: $name is not set"
  }
}
if {$::env(TREE_ACTIVITY) ni {saif tree}} {
  error "clock_tree_table.tcl: TREE_ACTIVITY is saif or tree, not $::env(TREE_ACTIVITY)"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $root/flow/sdc/func.sdc
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$|^sg13g2_s?lgcp_\d+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The trees from the clock ports, breadth first
set cells {}
set queue {}
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_tree_table.tcl: no clock port $port"
  }
  lappend queue [list [$bterm getNet] 0]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![tree_cell $inst] || [dict exists $cells [$inst getName]]} continue
    # A clock gate's GATE pin is data, not clock.
    if {[[$iterm getMTerm] getName] ni {A CLK}} continue
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    dict set cells [$inst getName] [list [expr {$level + 1}] $out]
    lappend queue [list $out [expr {$level + 1}]]
  }
}
if {![dict size $cells]} {
  error "clock_tree_table.tcl: no tree cell below the clock port"
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Routed lengths, from one report of every routed tree net
set routed {}
dict for {name entry} $cells {
  set net [lindex $entry 1]
  if {[$net getWire] ne "NULL"} {
    lappend routed [get_nets [$net getName]]
  }
}
set lengths {}
if {[llength $routed]} {
  set length_file $::env(TREE_OUT).lengths
  report_wire_length -net $routed -detailed_route -file $length_file
  set file [open $length_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^drt: (\S+) ([0-9.]+) \d+\s*$} $line -> name length]} {
      dict set lengths [string map {\\ {}} $name] $length
    }
  }
  close $file
  if {[dict size $lengths] != [llength $routed]} {
    error "clock_tree_table.tcl: [dict size $lengths] routed lengths for [llength $routed] routed nets in $length_file"
  }
}

proc wire_length {net} {
  global units lengths
  if {[$net getWire] ne "NULL"} {
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $lengths $name]} {
      error "clock_tree_table.tcl: no routed length for [$net getName]"
    }
    return [dict get $lengths $name]
  }
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / $units}]
}

# Activity
set runs {}
foreach item $::env(TREE_SAIFS) {
  if {![regexp {^([a-z_0-9]+)=(.+)$} $item -> name file]} {
    error "clock_tree_table.tcl: TREE_SAIFS entry $item is not name=file"
  }
  if {![file exists $file]} {
    error "clock_tree_table.tcl: no SAIF $file"
  }
  lappend runs $name $file
}

proc tree_pins {} {
  global cells
  set pins {}
  dict for {name entry} $cells {
    set net [lindex $entry 1]
    foreach iterm [$net getITerms] {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set power {}
set groups {}
foreach {run file} $runs {
  read_saif -scope power_harness/bench/dut $file
  if {$::env(TREE_ACTIVITY) eq "tree"} {
    unset_power_activity -pins [tree_pins]
  }
  dict for {name entry} $cells {
    lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage total
    dict set power $run $name $total
  }
  # total, sequential, combinational, clock, macro, pad: four figures each
  set design [sta::design_power $scene]
  dict set groups $run [list [lindex $design 3] [lindex $design 15]]
}

# Rows by level and master
set rows {}
dict for {name entry} $cells {
  lassign $entry level net
  set master [[[$block findInst $name] getMaster] getName]
  set key [list $level $master]
  if {![dict exists $rows $key]} {
    dict set rows $key [concat {0 0 0.0 0.0} [lrepeat [expr {[llength $runs] / 2}] 0.0]]
  }
  set old [dict get $rows $key]
  lassign $old count sinks load length
  incr count
  incr sinks [sink_count $net]
  set load [expr {$load + [sta::Net_capacitance [get_nets [$net getName]] $scene max]}]
  set length [expr {$length + [wire_length $net]}]
  set row [list $count $sinks $load $length]
  set index 4
  foreach {run file} $runs {
    lappend row [expr {[lindex $old $index] + [dict get $power $run $name]}]
    incr index
  }
  dict set rows $key $row
}

set out [open $::env(TREE_OUT).tmp w]
puts $out "# Generated by scripts/clock_tree_table.tcl"
puts $out "# database [file tail $::env(TREE_ODB)], $parasitics, typical corner, activity $::env(TREE_ACTIVITY)"
puts $out "# SAIF: [join [lmap {run file} $runs {format %s=%s $run [file tail $file]}] {, }]"
set header [format "%5s  %-16s %6s %6s %9s %9s" level cell cells sinks load_fF length_um]
foreach {run file} $runs {
  append header [format " %12s" ${run}_mW]
}
puts $out $header
set totals {}
set by_master {}
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $rows]]] {
  lassign $key level master
  set row [dict get $rows $key]
  lassign $row count sinks load length
  set line [format "%5d  %-16s %6d %6d %9.1f %9.1f" $level $master $count $sinks \
    [expr {$load / $count * 1e15}] [expr {$length / $count}]]
  set index 4
  foreach {run file} $runs {
    set value [lindex $row $index]
    append line [format " %12.3f" [expr {$value * 1e3}]]
    set sum [expr {[dict exists $totals $run] ? [dict get $totals $run] : 0.0}]
    dict set totals $run [expr {$sum + $value}]
    incr index
  }
  puts $out $line
  set sum [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {0 0}}]
  dict set by_master $master [list [expr {[lindex $sum 0] + $count}] [expr {[lindex $sum 1] + [lindex $row 4]}]]
}
puts $out ""
puts $out "# by cell: cells, [lindex $runs 0] mW"
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count value
  puts $out [format "%-16s %6d %12.3f" $master $count [expr {$value * 1e3}]]
}
puts $out ""
puts $out [format "%-40s %6d" "tree cells" [dict size $cells]]
set levels [lsort -integer -unique [lmap key [dict keys $rows] {lindex $key 0}]]
puts $out [format "%-40s %6d" "levels" [lindex $levels end]]
foreach {run file} $runs {
  lassign [dict get $groups $run] total clock
  puts $out [format "%-40s %12.3f" "$run: tree cells, mW" [expr {[dict get $totals $run] * 1e3}]]
  puts $out [format "%-40s %12.3f" "$run: OpenSTA clock group, mW" [expr {$clock * 1e3}]]
  puts $out [format "%-40s %12.3f" "$run: design total, mW" [expr {$total * 1e3}]]
}
close $out
file rename -force $::env(TREE_OUT).tmp $::env(TREE_OUT)
puts [exec cat $::env(TREE_OUT)]
