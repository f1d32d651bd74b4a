# Clock balance after the tree
# The tree builder balances the gated subtrees against the free ones only
# coarsely, and each clock gate's registers sit where their data is. Registers
# are grouped by the clock net that reaches them, and a group whose mean arrival
# at the slow corner lies more than the window before the latest registers gets
# a buffer in front of its registers, one a pass, until it is inside. Late
# groups are left as built, so insertion grows by at most one window. With a
# size target, each new buffer is then sized to its load. With a launch margin,
# an early group whose registers launch a path with less setup slack than the
# window and the margin is left early.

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

# Worst setup slack of the paths that the registers of a group launch
proc launch_slack {clock_pins} {
  set worst 1e30
  foreach pin $clock_pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Net at the input of a net's driving buffer, or "" at a gate or a port
proc balance_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return "" }
      set parent [[$driver findITerm A] getNet]
      return [expr {$parent eq "NULL" ? "" : $parent}]
    }
  }
  return ""
}

# 1 if every load of the net is a register of an early group on this net
# (and nothing else is on it), or a buffer whose output net is so, recursively
proc balance_all_early {net groups early_groups} {
  set name [$net getName]
  if {[dict exists $::balance_memo $name]} { return [dict get $::balance_memo $name] }
  set result 0
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] && ![llength [$net getBTerms]]} {
    if {[dict exists $early_groups $name]} {
      set result [expr {[llength $loads] == [llength [dict get $groups $name]]}]
    } elseif {![dict exists $groups $name]} {
      set result 1
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { set result 0; break }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || ![balance_all_early $out $groups $early_groups]} { set result 0; break }
      }
    }
  }
  dict set ::balance_memo $name $result
  return $result
}

# Register groups at or below a net
proc balance_groups_below {net groups} {
  set name [$net getName]
  if {[dict exists $groups $name]} { return [list $name] }
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set out [[[$iterm getInst] findITerm X] getNet]
    if {$out ne "NULL"} {
      lappend below {*}[balance_groups_below $out $groups]
    }
  }
  return $below
}

proc balance_clock_tree {clock window buffer_cell passes {size_target ""} {launch_margin ""} {hoist 0} {percentile 0.99}} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set new {}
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
    # The window hangs from a percentile of the registers, so that a few late
    # registers on a long wire don't pull every group up to them.
    set weighted {}
    dict for {name arrival} $arrivals {
      foreach pin [dict get $groups $name] {
        lappend weighted $arrival
      }
    }
    set weighted [lsort -real $weighted]
    set latest [lindex $weighted [expr {int($percentile * ([llength $weighted] - 1))}]]
    set earliest [lindex $weighted 0]
    puts [format "clock balance %s pass %d: groups %d, mean arrival %.3f to %.3f ns, percentile %.2f at %.3f ns" \
      $clock $pass [dict size $arrivals] $earliest [lindex $weighted end] $percentile $latest]
    # A group whose registers launch a path with less setup slack than the
    # window and the given margin stays early: a later clock there would take
    # the slack of that path, such as a clock gate's enable across the die.
    set held {}
    if {$launch_margin ne ""} {
      dict for {name arrival} $arrivals {
        if {$arrival >= $latest - $window} continue
        set slack [launch_slack [dict get $groups $name]]
        if {$slack < $window + $launch_margin} {
          lappend held $name
        }
      }
    }
    set early 0
    set units [$block getDbUnitsPerMicron]
    # Shared balance buffers: a net whose loads are all early groups, or
    # buffers that lead only to early groups, takes one buffer in front of all
    # its loads, at the highest such net. That delays every group below it by
    # the same step as one buffer a group, for fewer cells.
    set hoisted {}
    if {$hoist} {
      set early_groups {}
      dict for {name arrival} $arrivals {
        if {$arrival < $latest - $window && $name ni $held} {
          dict set early_groups $name 1
        }
      }
      set ::balance_memo {}
      set tops {}
      dict for {name flag} $early_groups {
        set net [$block findNet $name]
        if {![balance_all_early $net $groups $early_groups]} continue
        set top $net
        while {[set parent [balance_parent $top]] ne "" && [balance_all_early $parent $groups $early_groups]} {
          set top $parent
        }
        if {$top ne $net} {
          dict set tops [$top getName] 1
        }
      }
      dict for {top_name flag} $tops {
        set top [$block findNet $top_name]
        set loads [lmap iterm [$top getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set load_pins {}
        set x 0.0
        set y 0.0
        foreach iterm $loads {
          lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
          set x [expr {$x + $pin_x}]
          set y [expr {$y + $pin_y}]
        }
        set location [list [expr {$x / [llength $loads] / $units}] [expr {$y / [llength $loads] / $units}]]
        lappend hoisted {*}[balance_groups_below $top $groups]
        incr added
        insert_buffer -buffer_cell $buffer_cell -net [get_nets $top_name] -load_pins $load_pins -location $location \
          -buffer_name clock_balance_$added -net_name clock_balance_net_$added
        set new_net [[lindex $loads 0] getNet]
        $new_net setSigType CLOCK
        foreach iterm [$new_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend new [$iterm getInst]
          }
        }
        incr early
      }
    }
    dict for {name arrival} $arrivals {
      if {$arrival >= $latest - $window || $name in $held || $name in $hoisted} continue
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
      set location [list [expr {$x / [llength $pins] / $units}] [expr {$y / [llength $pins] / $units}]]
      incr added
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins -location $location \
        -buffer_name clock_balance_$added -net_name clock_balance_net_$added
      set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      $new_net setSigType CLOCK
      # insert_buffer may add a number to the name given: the new buffer is
      # found as the driver of its registers' net.
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend new [$iterm getInst]
        }
      }
      incr early
    }
    if {[llength $held]} {
      puts "clock balance $clock pass $pass: [llength $held] early groups held for their launch slack"
    }
    if {[llength $hoisted]} {
      puts "clock balance $clock pass $pass: [llength $hoisted] early groups delayed by a buffer on their parent net"
    }
    if {!$early} break
    estimate_parasitics -placement
    # Each new buffer takes the smallest cell for its load (flow/clock_size.tcl)
    # before the next pass reads the arrivals.
    if {$size_target ne ""} {
      foreach buffer $new {
        size_clock_buffer $buffer $size_target
      }
      estimate_parasitics -placement
    }
  }
  puts "clock balance $clock: $added buffers"
  return $added
}

# SRAM stacks
# SRAMs whose x spans overlap and which lie less than 20 um apart form one
# obstacle, such as the lane 1 and lane 2 SRAMs back to back. Each box is
# {xMin yMin xMax yMax} in database units.
proc sram_stacks {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gap [expr {20 * [$block getDbUnitsPerMicron]}]
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 - $b1 < $gap && $b0 - $y1 < $gap} {
          lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
            [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# Stack that a wire from the driver to a sink must go round: both lie within
# its x span, on opposite sides of it
proc crossed_stack {driver_xy sink_xy} {
  lassign $driver_xy dx dy
  lassign $sink_xy sx sy
  foreach box $::sram_stack_boxes {
    lassign $box x0 y0 x1 y1
    if {$dx <= $x0 || $dx >= $x1 || $sx <= $x0 || $sx >= $x1} continue
    if {($dy >= $y1 && $sy <= $y0) || ($dy <= $y0 && $sy >= $y1)} {
      return $box
    }
  }
  return {}
}

# Point beside the end of a stack that the way round passes, 10 um clear of it
# and level with its middle. An end flush with the core's edge has no way
# round.
proc detour_point {box driver_xy sink_xy} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clear [expr {10 * [$block getDbUnitsPerMicron]}]
  lassign $box x0 y0 x1 y1
  lassign $driver_xy dx dy
  lassign $sink_xy sx sy
  set ends {}
  if {$x0 - $clear > [$core xMin]} {
    lappend ends [list [expr {abs($dx - $x0) + abs($sx - $x0)}] [expr {$x0 - $clear}]]
  }
  if {$x1 + $clear < [$core xMax]} {
    lappend ends [list [expr {abs($dx - $x1) + abs($sx - $x1)}] [expr {$x1 + $clear}]]
  }
  if {![llength $ends]} {
    return {}
  }
  set x [lindex [lsort -real -index 0 $ends] 0 1]
  return [list $x [expr {($y0 + $y1) / 2}]]
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# Place a buffer that insert_buffer added in front of the given pins
# With a single load pin insert_buffer ignores -net and places the buffer
# beside the driver (RSZ-0069), whatever the location given.
proc place_new_buffer {pin x y} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation [expr {round($x)}] [expr {round($y)}]
      [$iterm getInst] setPlacementStatus PLACED
    }
  }
}

# Ungated clock sinks across an SRAM stack, fed from their own side
# An ungated sink across a stack from its driver gets a buffer at the centre of
# its far group, fed from the nearest given tree buffer on the group's side that
# has a free load and arrives no later than the present driver. A detour round
# the stack made such registers up to 1.25 ns late, too late for sign-off's port
# skew; an early feed is pulled into the window by the balance step.
proc feed_stack_crossings {sources buffer_cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set ::sram_stack_boxes [sram_stacks]
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver_xy [net_driver_xy $net]
    if {![llength $driver_xy] || [clock_gate_of $net] ne "root"} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[llength [crossed_stack $driver_xy [lrange [$iterm getAvgXY] 1 2]]]} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue
    set x 0.0
    set y 0.0
    foreach iterm $far {
      lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $far]}]
      set y [expr {$y + $pin_y / [llength $far]}]
    }
    set driver_arrival ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
    set best ""
    foreach name $sources {
      set source [$block findInst $name]
      set out [[$source findITerm X] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] > 8} continue
      set source_xy [lrange [[$source findITerm X] getAvgXY] 1 2]
      if {[llength [crossed_stack $source_xy [list $x $y]]]} continue
      if {$driver_arrival ne "" && [get_property [get_pins $name/X] arrival_max_rise] > $driver_arrival} continue
      set distance [expr {abs([lindex $source_xy 0] - $x) + abs([lindex $source_xy 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_net $out
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "stack feed: no tree buffer on the far side for [llength $far] pins of [$net getName]"
      continue
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best_net
    set new_net [odb::dbNet_create $block ${prefix}_net_$index]
    $new_net setSigType CLOCK
    [$buffer findITerm X] connect $new_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    set units [$block getDbUnitsPerMicron]
    puts [format "stack feed: %d pins of %s by %s_%d from %s, %.0f um away" [llength $far] [$net getName] \
      $prefix $index $best [expr {double($best_distance) / $units}]]
    incr index
  }
  puts "stack feed: $index buffers"
  return $index
}

# Clock sinks across an SRAM stack from their driver
# The placement estimate draws such a wire straight across the SRAMs, while the
# router takes it round the stack, up to 1 mm, which broke the clock slew limit
# after routing in the third rebuild. The far sinks, eight at most a buffer,
# get a buffer beside the end of the stack that the way round passes.
proc split_stack_crossings {buffer_cell prefix} {
  set block [ord::get_db_block]
  set ::sram_stack_boxes [sram_stacks]
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver_xy [net_driver_xy $net]
    if {![llength $driver_xy]} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink_xy [lrange [$iterm getAvgXY] 1 2]
      set box [crossed_stack $driver_xy $sink_xy]
      if {[llength $box]} {
        set point [detour_point $box $driver_xy $sink_xy]
        if {[llength $point]} {
          dict lappend far $point [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    dict for {point pins} $far {
      lassign $point x y
      set units [$block getDbUnitsPerMicron]
      for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set group [lrange $pins $first [expr {$first + 7}]]
        if {[catch {insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $group \
          -location [list [expr {$x / $units}] [expr {$y / $units}]] \
          -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index} message]} {
          puts "stack crossing: no buffer for [llength $group] pins of [$net getName]: $message"
          continue
        }
        place_new_buffer [lindex $group 0] $x $y
        puts [format "stack crossing: %d pins of %s by %s_%d at (%.0f, %.0f) um" [llength $group] \
          [$net getName] $prefix $index [expr {$x / $units}] [expr {$y / $units}]]
        incr index
      }
    }
  }
  puts "stack crossing: $index buffers"
  return $index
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
  set ::sram_stack_boxes [sram_stacks]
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
      set driver_xy [net_driver_xy [$block findNet $net_name]]
      # Across an SRAM stack it goes beside the end that the way round passes.
      if {[llength $driver_xy] == 2} {
        lassign $driver_xy driver_x driver_y
        set box [crossed_stack $driver_xy [list $x $y]]
        set point {}
        if {[llength $box]} {
          set point [detour_point $box $driver_xy [list $x $y]]
        }
        if {[llength $point]} {
          lassign $point x y
        } elseif {abs($x - $driver_x) + abs($y - $driver_y) > 150 * $units} {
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
      place_new_buffer [lindex $group 0] $x $y
      incr index
    }
  }
  puts "clock slew: $index buffers for pins over [format %.3f $limit] ns"
  return $index
}
