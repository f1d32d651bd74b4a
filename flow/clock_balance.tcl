# Clock balance after the tree
# The tree builder balances the gated subtrees against the free ones only
# coarsely, and each clock gate's registers sit where their data is. Registers
# are grouped by the clock net that reaches them, and a group whose mean arrival
# at the slow corner lies more than the window before the latest registers gets
# a buffer in front of its registers, one a pass, until it is inside. Late
# groups are left as built, so insertion grows by at most one window.

proc clock_register_groups {} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match *gcp* [[$inst getMaster] getName]]} continue
      lappend pins [get_pins [$inst getName]/CLK]
    }
    if {[llength $pins]} {
      dict set groups [$net getName] $pins
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_clock_tree {clock window buffer_cell passes} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set groups [clock_register_groups]
    set arrivals {}
    dict for {name pins} $groups {
      set clocks [lmap object [get_property [lindex $pins 0] clocks] {get_name $object}]
      if {$clock ni $clocks} continue
      dict set arrivals $name [mean_arrival $pins]
    }
    if {![dict size $arrivals]} {
      error "clock balance: no register groups on $clock"
    }
    # The window hangs from the 99th percentile of the registers, so that a
    # few late registers on a long wire don't pull every group up to them.
    set weighted {}
    dict for {name arrival} $arrivals {
      foreach pin [dict get $groups $name] {
        lappend weighted $arrival
      }
    }
    set weighted [lsort -real $weighted]
    set latest [lindex $weighted [expr {int(0.99 * ([llength $weighted] - 1))}]]
    set earliest [lindex $weighted 0]
    puts [format "clock balance %s pass %d: groups %d, mean arrival %.3f to %.3f ns, 99th percentile %.3f ns" \
      $clock $pass [dict size $arrivals] $earliest [lindex $weighted end] $latest]
    set early 0
    dict for {name arrival} $arrivals {
      if {$arrival >= $latest - $window} continue
      # A buffer between the net and its registers only, so that anything else
      # on the net, such as a lower buffer, keeps its arrival
      set pins [dict get $groups $name]
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set units [$block getDbUnitsPerMicron]
      set location [list [expr {$x / [llength $pins] / $units}] [expr {$y / [llength $pins] / $units}]]
      incr added
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins -location $location \
        -buffer_name clock_balance_$added -net_name clock_balance_net_$added
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr early
    }
    if {!$early} break
    estimate_parasitics -placement
  }
  puts "clock balance $clock: $added buffers"
  return $added
}

# Clock pins over the slew limit
# Every input pin on a clock net counts: buffers, clock gates, registers and
# SRAMs. Slow pins within 60 um of each other, eight at most, get a buffer of
# their own at their centre, which takes the long wire off their net.
proc slow_clock_pins {limit} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        dict lappend slow [$net getName] $pin
      }
    }
  }
  return $slow
}

proc repair_clock_slew {limit buffer_cell prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set index 0
  dict for {net_name sinks} [slow_clock_pins $limit] {
    set left $sinks
    while {[llength $left]} {
      set seed_xy [lrange [[sta::sta_to_db_pin [lindex $left 0]] getAvgXY] 1 2]
      set group {}
      set rest {}
      foreach pin $left {
        set xy [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
        set distance [expr {abs([lindex $xy 0] - [lindex $seed_xy 0]) + abs([lindex $xy 1] - [lindex $seed_xy 1])}]
        if {$distance <= 60 * $units && [llength $group] < 8} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set left $rest
      set x 0.0
      set y 0.0
      foreach pin $group {
        lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      # Far from the driver, the buffer goes halfway, so that its own input wire
      # is short enough; the next pass takes the rest.
      set net [$block findNet $net_name]
      set driver_xy {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_xy [lrange [$iterm getAvgXY] 1 2]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {[llength $driver_xy] == 2} {
        lassign $driver_xy driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 150 * $units} {
          set x [expr {($x + $driver_x) / 2.0}]
          set y [expr {($y + $driver_y) / 2.0}]
        }
      }
      set location [list [expr {$x / $units}] [expr {$y / $units}]]
      if {[catch {insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $group \
        -location $location -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index} message]} {
        puts "clock slew: no buffer for [llength $group] pins of $net_name: $message"
        continue
      }
      # With a single load pin insert_buffer ignores -net and places the buffer
      # beside the driver (RSZ-0069), which left the long wire in place and grew
      # a chain of buffers there round after round. The new buffer is moved to
      # the location here, and the next legalization settles it.
      set new_net [[sta::sta_to_db_pin [lindex $group 0]] getNet]
      $new_net setSigType CLOCK
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] setLocation [expr {round($x)}] [expr {round($y)}]
          [$iterm getInst] setPlacementStatus PLACED
        }
      }
      incr index
    }
  }
  puts "clock slew: $index buffers for pins over [format %.3f $limit] ns"
  return $index
}
