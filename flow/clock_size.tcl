# Clock buffer sizes by load
# Release 1.1's tree was all sg13g2_buf_16, 43 mW of the 90 mW of standard-cell
# power at full load (runs/power_release_1_1.rst), though most of its leaves
# drive eight registers or fewer within 40 um. Each clock buffer here gets the
# smallest cell of ::clock_buffer_cells whose slew at every input pin of its
# output net stays within the target at the slow corner. The target lies below
# the build target of 0.16 ns, which leaves room for the input slew that a
# resized driver gives and for the routed wires; the pins are held to 0.20 ns
# (own check clock_tree).
#
# Only the buffers at most max_height levels above the leaves are sized: they
# are most of the tree and of its power, while the trunk above them, a few
# buffers a level, keeps the tree builder's cells and the insertion delay low.
# Buffers are sized from the leaves up, so that each driver sees the input
# capacitance of its resized loads. A second pass, from the root down, takes
# any buffer whose pins are over the target again, now that its own driver is
# smaller, a size up until they are within it.

set ::clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc clock_buffer_output {inst} {
  set iterm [$inst findITerm X]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Buffers of the kit that drive a clock net
proc clock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
    set net [clock_buffer_output $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend buffers $inst
  }
  return $buffers
}

# Worst slew at the input pins of a net, at the slowest corner loaded
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Buffers above this one up to a net that no clock buffer drives
proc clock_buffer_depth {inst} {
  if {[info exists ::clock_depth([$inst getName])]} {
    return $::clock_depth([$inst getName])
  }
  set depth 0
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
        set depth [expr {[clock_buffer_depth $driver] + 1}]
      }
    }
  }
  set ::clock_depth([$inst getName]) $depth
  return $depth
}

proc set_clock_buffer_cell {inst cell} {
  if {[[$inst getMaster] getName] ne $cell} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
  }
}

# Smallest cell that keeps the buffer's pins within the target
proc size_clock_buffer {inst target} {
  set net [clock_buffer_output $inst]
  foreach cell $::clock_buffer_cells {
    set_clock_buffer_cell $inst $cell
    if {[clock_net_slew $net] <= $target} {
      return $cell
    }
  }
  return $cell
}

proc clock_cell_counts {buffers} {
  set counts {}
  foreach inst $buffers {
    dict incr counts [[$inst getMaster] getName]
  }
  set text {}
  foreach cell $::clock_buffer_cells {
    if {[dict exists $counts $cell]} {
      lappend text "$cell [dict get $counts $cell]"
    }
  }
  return [join $text {, }]
}

# Levels above the leaves: 0 for a buffer that drives a register, a clock gate
# or an SRAM, else one more than its lowest buffer load
proc clock_buffer_height {inst} {
  if {[info exists ::clock_height([$inst getName])]} {
    return $::clock_height([$inst getName])
  }
  set height ""
  foreach iterm [[clock_buffer_output $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    # The tree builder's dummy loads are buffers without an output net.
    if {![regexp {^sg13g2_buf_\d+$} [[$load getMaster] getName]] || [clock_buffer_output $load] eq "NULL"} {
      set height 0
      break
    }
    set below [expr {[clock_buffer_height $load] + 1}]
    if {$height eq "" || $below < $height} {
      set height $below
    }
  }
  if {$height eq ""} {
    set height 0
  }
  set ::clock_height([$inst getName]) $height
  return $height
}

proc size_clock_tree {target max_height} {
  set buffers [clock_buffers]
  puts "clock sizes before: [clock_cell_counts $buffers]"
  array unset ::clock_depth
  array unset ::clock_height
  set by_depth {}
  set sized 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
    if {[clock_buffer_height $inst] > $max_height} continue
    dict lappend by_depth [clock_buffer_depth $inst] $inst
    incr sized
  }
  set depths [lsort -integer [dict keys $by_depth]]

  # A new cell on a load drops the placement estimate of the load's input net
  # (the driver's own change keeps it), so the estimate is made again after
  # each depth, before the depth above reads its slews.
  foreach depth [lreverse $depths] {
    set changed 0
    foreach inst [dict get $by_depth $depth] {
      set before [[$inst getMaster] getName]
      if {[size_clock_buffer $inst $target] ne $before} {
        set changed 1
      }
    }
    if {$changed} {
      estimate_parasitics -placement
    }
  }
  set upsized 0
  foreach depth $depths {
    set changed 0
    foreach inst [dict get $by_depth $depth] {
      set net [clock_buffer_output $inst]
      if {[clock_net_slew $net] <= $target} continue
      set cells [lrange $::clock_buffer_cells [expr {[lsearch -exact $::clock_buffer_cells [[$inst getMaster] getName]] + 1}] end]
      foreach cell $cells {
        set_clock_buffer_cell $inst $cell
        if {[clock_net_slew $net] <= $target} break
      }
      incr upsized
      set changed 1
    }
    if {$changed} {
      estimate_parasitics -placement
    }
  }
  set worst 0.0
  foreach depth $depths {
    foreach inst [dict get $by_depth $depth] {
      set worst [expr {max($worst, [clock_net_slew [clock_buffer_output $inst]])}]
    }
  }
  puts [format "clock sizes after: %s; %d buffers at most %d levels above the leaves sized, %d upsized in the second pass; worst slew on their nets %.3f ns (target %.3f)" \
    [clock_cell_counts $buffers] $sized $max_height $upsized $worst $target]
}
