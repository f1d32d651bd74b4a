# Late port registers
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock
# arrival at every corner. A port register later than the limit at the slow
# corner moves to a nearby clock net of the same clock gate (or of no gate)
# whose registers arrive near the mean and which has room for one more load.
proc clock_gate_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return root
    }
    if {[string match *gcp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return unknown
    }
    set net [$input getNet]
  }
}

proc port_registers {} {
  set registers {}
  foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return [dict keys $registers]
}

proc rehang_late_port_registers {clock limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set groups [clock_register_groups]
  set arrivals {}
  set all {}
  dict for {name pins} $groups {
    set clocks [lmap object [get_property [lindex $pins 0] clocks] {get_name $object}]
    if {$clock ni $clocks} continue
    dict set arrivals $name [mean_arrival $pins]
    foreach pin $pins {
      lappend all [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set moved 0
  foreach register [port_registers] {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq "" || [get_property $pin arrival_max_rise] <= $mean + $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set gate [clock_gate_of $net]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    dict for {name arrival} $arrivals {
      if {abs($arrival - $mean) > 0.15 || $name eq [$net getName]} continue
      set candidate [$block findNet $name]
      if {[llength [$candidate getITerms]] > 8 || [clock_gate_of $candidate] ne $gate} continue
      set distance ""
      foreach other [$candidate getITerms] {
        if {[$other isOutputSignal]} continue
        lassign [lrange [$other getAvgXY] 1 2] other_x other_y
        set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      if {$distance ne "" && $distance < 100 * $units && ($best eq "" || $distance < $best_distance)} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "late port register %s: %.3f ns after the mean, no clock net near it" \
        $register [expr {[get_property $pin arrival_max_rise] - $mean}]]
      continue
    }
    puts [format "late port register %s: %.3f ns after the mean, from %s to %s (%.0f um)" \
      $register [expr {[get_property $pin arrival_max_rise] - $mean}] [$net getName] $best \
      [expr {double($best_distance) / $units}]]
    if {![info exists ::rehang_dry_run]} {
      $iterm disconnect
      $iterm connect [$block findNet $best]
    }
    incr moved
  }
  return $moved
}
