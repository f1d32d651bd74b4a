# After the tree: SRAM clocks, constraints with the built tree, timing repair
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] rc.tcl]
set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tree buffers one level above the leaves
# A leaf buffer drives a register or a clock gate; the level above drives leaf
# buffers only. Buffers of the tree builder's delay chains drive a single buffer
# and are no branch points.
set tree {}
foreach entry $::sram_clock_pins {
  set root [lindex $entry 1]
  if {[lsearch -exact $tree $root] < 0} {
    lappend tree $root
  }
}
set buffers {}
set queue [lmap name $tree {$block findNet $name}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # The tree builder's dummy loads have no output net.
    set out [output_net $inst]
    if {[$iterm isInputSignal] && [is_clock_buffer $inst] && $out ne "NULL"} {
      dict set buffers [$inst getName] $out
      lappend queue $out
    }
  }
}
set leaves {}
dict for {name net} $buffers {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
      lappend leaves $name
      break
    }
  }
}
set upper {}
dict for {name net} $buffers {
  if {$name in $leaves} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $leaves} {
      lappend upper $name
      break
    }
  }
}
puts "clock tree: [dict size $buffers] buffers, [llength $leaves] at the leaves, [llength $upper] one level above"

# Constraints with the built tree
# Port budgets now count from the mean clock arrival at the registers, which
# leaves out the SRAMs.
set ::clock_tree_built 1
# Sourcing the SDC again adds to what is loaded. An exception from cfg_rst_n
# that named its synchronizer's flop lost that -to in the floorplan's SDC,
# written after scan replacement had made new flop objects, and then held every
# path from the pin, so exceptions from cfg_rst_n go first.
unset_path_exceptions -setup -hold -from [get_ports cfg_rst_n]
source $::env(TYNE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Clock slew and balance
# Sinks across an SRAM stack from their driver are split off first (five in the
# third rebuild's tree). Pins over 0.16 ns at the slow corner, the SDC's 0.20 ns
# less room for the routed wires, get buffers next. The register groups are
# then balanced to within 0.25 ns of CLOCK_BALANCE_PERCENTILE of the registers'
# arrivals, with shared buffers where sibling groups are all early (doc/plan.rst,
# Clock tree). An early group whose registers
# launch a path with less than the window and CLOCK_BALANCE_LAUNCH_MARGIN of
# setup slack is left early.
# Each step's new buffers start as sg13g2_buf_8 and are then sized to their
# loads (flow/clock_size.tcl): the whole tree after the slew repair, the
# balance and SRAM buffers as they are added.
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] clock_size.tcl]
set size_target $::env(CLOCK_SIZE_SLEW)
size_clock_tree $size_target $::env(CLOCK_SIZE_LEVELS)
feed_stack_crossings [concat $upper $leaves] sg13g2_buf_8 clock_feed
estimate_parasitics -placement
split_stack_crossings sg13g2_buf_8 clock_stack
estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
  if {![repair_clock_slew 0.16 sg13g2_buf_8 clock_slew_$pass]} break
  estimate_parasitics -placement
}
size_clock_tree $size_target $::env(CLOCK_SIZE_LEVELS)
for {set pass 5} {$pass <= 8} {incr pass} {
  if {![repair_clock_slew 0.16 sg13g2_buf_8 clock_slew_$pass]} break
  estimate_parasitics -placement
}
balance_clock_tree clk 0.25 sg13g2_buf_4 4 $size_target $::env(CLOCK_BALANCE_LAUNCH_MARGIN) \
  $::env(CLOCK_BALANCE_HOIST) $::env(CLOCK_BALANCE_PERCENTILE)
estimate_parasitics -placement

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside the nearest of those tree buffers that
# has a free load, whose output is at least 0.7 ns ahead of the mean register
# arrival at the slow corner. The new buffer drives the wire to the SRAM, which would otherwise load the
# tree's net; with it and the wire the SRAM is about 0.5 ns early, about half of
# its input hold time. Address and data have several nanoseconds of setup slack
# to give. The buffer is placed at the tree buffer and drives the wire from
# there; a buffer beside a far SRAM pin would put that wire on the tree's net.
# The distance counts the way round the SRAM for a buffer on the far side of
# its pin edge. In the third rebuild the nearest buffer by plain distance lay
# across the lane SRAM stack from lane 2's pins, 349 um away, and the wire ran
# round the stack, about 1 mm, to 0.30 ns of slew at the slow corner.
set latest [expr {[mean_clock_arrival clk slow] - 0.7}]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set macro [[$iterm getInst] getBBox]
  set below [expr {abs($y - [$macro yMin]) < abs($y - [$macro yMax])}]
  set best ""
  foreach name $upper {
    set loads [expr {[llength [[dict get $buffers $name] getITerms]] - 1}]
    if {$loads < 2 || $loads > 7} continue
    set arrival [get_property [get_pins $name/X] arrival_max_rise]
    if {$arrival > $latest} continue
    set box [[$block findInst $name] getBBox]
    set buffer_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set near [expr {$below ? $buffer_y < [$macro yMin] : $buffer_y > [$macro yMax]}]
    if {$near} {
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    } else {
      set distance [expr {abs($buffer_y - $y) + min(
        abs($buffer_x - [$macro xMin]) + abs($x - [$macro xMin]),
        abs($buffer_x - [$macro xMax]) + abs($x - [$macro xMax]))}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_near $near
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no tree buffer above the leaves is early enough and has room for [[$iterm getInst] getName]"
  }

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clkbuf_$index"]
  $buffer setLocation {*}[[$block findInst $best] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [dict get $buffers $best]
  set net [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "%s/A_CLK by sram_clkbuf_%d from %s, %.0f um of wire from the %s side, %.2f ns at the slow corner" \
    [[$iterm getInst] getName] $index $best \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [expr {$best_near ? "pin" : "far"}] $best_arrival]
  incr index
}
global_connect
estimate_parasitics -placement
for {set index 0} {$index < [llength $::sram_clock_pins]} {incr index} {
  size_clock_buffer [$block findInst sram_clkbuf_$index] $size_target
}
estimate_parasitics -placement

set summary [open $::env(STAGE_DIR)/timing_cts.txt w]
puts $summary "# Generated by flow/cts_post.tcl, mode flow, propagated clocks"
write_slack $summary tree
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Setup, then hold
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_slack $summary repaired

# Clock arrival at the registers by clock and corner
# The SRAMs are counted apart, each against the mean of the flops.
set arrivals [::clock_arrival::latencies]
dict for {clock pins} $arrivals {
  foreach corner {slow fast} {
    set flops {}
    set srams {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set time [expr {[dict get $corners $corner] * 1e9}]
      if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
        lappend srams [list [sta::get_full_name $pin] $time]
      } else {
        lappend flops $time
      }
    }
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts $summary [format "%s %s registers %d latency_mean_ns %.3f latency_min_ns %.3f latency_max_ns %.3f spread_ns %.3f" \
      $clock $corner [llength $flops] $mean $low $high [expr {$high - $low}]]
    foreach sram [lsort -index 0 $srams] {
      lassign $sram name time
      puts $summary [format "%s %s %s latency_ns %.3f earlier_ns %.3f" $clock $corner $name $time [expr {$mean - $time}]]
    }
  }
}
close $summary
puts [exec cat $::env(STAGE_DIR)/timing_cts.txt]

report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_design_area
