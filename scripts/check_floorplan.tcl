# Floorplan and scan checks of the placed tyne_mpa database
# Run in openroad with the flow's environment (make check_floorplan). PLAN_FILE
# and ODB_FILE override the settings and the database; exits 1 on any miss.
set root [file normalize [file join [file dirname [info script]] ..]]
set plan_file [expr {[info exists ::env(PLAN_FILE)] ? $::env(PLAN_FILE) : "$root/flow/plan.tcl"}]
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
source [file join $root flow spares.tcl]
source $plan_file
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set checks 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc result {ok text} {
  global misses checks
  incr checks
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  MISS  $text"
    incr misses
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
puts "Floorplan checks of [file tail $odb_file] against [file tail $plan_file]"

# Cells are judged where detailed placement puts them; the copy is not written back.
if {[catch {detailed_placement} message]} {
  result 0 "legalization: $message"
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
set projected [expr {($cell_area * (1.0 + $plan(repair_growth)) + $macro_area) / $core_area}]
puts [format "  placed utilization %.1f%%, with the %.0f%% repair allowance %.1f%%" \
  [expr {100 * $placed}] [expr {100 * $plan(repair_growth)}] [expr {100 * $projected}]]
result [expr {abs($projected - $plan(utilization)) <= $plan(utilization_tolerance)}] \
  [format "utilization %.1f%% within %.0f%% +- %.0f%%" [expr {100 * $projected}] \
    [expr {100 * $plan(utilization)}] [expr {100 * $plan(utilization_tolerance)}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - $plan(aspect)) < 0.01}] [format "die aspect %.3f" $aspect]

# SRAMs: one per unit, orientation, pin edge toward the unit's own logic
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$sum / $count < $middle ? "bottom" : "top"}]
}

proc unit_of {inst} {
  global plan
  foreach {unit orient} $plan(orientation) {
    if {[regexp "(^|\[./\])u_${unit}(\[./\]|$)" [$inst getName]]} {
      return $unit
    }
  }
  return ""
}

# Registers that capture the SRAM's read data
proc capture_flops {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [string match sg13g2_*df* [[$other getMaster] getName]]} {
        lappend flops $other
      }
    }
  }
  return $flops
}

set expected_units [dict keys $plan(orientation)]
set seen {}
foreach inst $macros {
  set unit [unit_of $inst]
  set name [$inst getName]
  if {$unit eq ""} {
    result 0 "$name belongs to no unit of the plan"
    continue
  }
  lappend seen $unit
  set orient [$inst getOrient]
  set planned [dict get $plan(orientation) $unit]
  result [expr {$orient eq $planned}] "$unit SRAM orientation $orient, plan $planned"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$unit SRAM is fixed"

  set side [pin_side $inst]
  set box [$inst getBBox]
  set flops [capture_flops $inst]
  set below 0
  foreach flop $flops {
    set y [expr {([[$flop getBBox] yMin] + [[$flop getBBox] yMax]) / 2}]
    if {($side eq "bottom" && $y < [$box yMin]) || ($side eq "top" && $y > [$box yMax])} {
      incr below
    }
  }
  result [expr {[llength $flops] > 0 && $below == [llength $flops]}] \
    "$unit pins face $side, $below of [llength $flops] capture flops on that side"

  # The channel in front of the pin edge is free of other SRAMs
  set reach [expr {int(100.0 * $dbu)}]
  set front [expr {$side eq "bottom" ? [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] \
                                     : [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}]
  set clear 1
  foreach other $macros {
    if {$other eq $inst} continue
    set ob [$other getBBox]
    if {[$ob xMin] < [lindex $front 2] && [$ob xMax] > [lindex $front 0]
        && [$ob yMin] < [lindex $front 3] && [$ob yMax] > [lindex $front 1]} {
      set clear 0
    }
  }
  result $clear "$unit pin edge faces a band, not another SRAM"
}
result [expr {[lsort $seen] eq [lsort $expected_units]}] "SRAMs of units [lsort $seen]"

# SRAM legality: inside the core, on the manufacturing grid, clear of each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [unit_of $inst]
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name SRAM inside the core"
  result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name SRAM on the manufacturing grid"
  set overlaps {}
  foreach other $macros {
    if {$other eq $inst} continue
    set ob [$other getBBox]
    if {[$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin] && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]} {
      lappend overlaps [unit_of $other]
    }
  }
  result [expr {[llength $overlaps] == 0}] "$name SRAM overlaps no other SRAM $overlaps"
}

# Keep-outs on the edges without pins that face the core
proc covered {rect} {
  lassign $rect x1 y1 x2 y2
  set area 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set b [$blockage getBBox]
    set w [expr {min($x2, [$b xMax]) - max($x1, [$b xMin])}]
    set h [expr {min($y2, [$b yMax]) - max($y1, [$b yMin])}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + double($w) * $h}]
    }
  }
  return [expr {$area >= 0.999 * double($x2 - $x1) * ($y2 - $y1)}]
}

set halo [expr {int($plan(halo) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set unit [unit_of $inst]
  foreach edge {left right} {
    if {$edge eq "left"} {
      if {[$box xMin] - [$core xMin] < $halo} continue
      set strip [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      if {[$core xMax] - [$box xMax] < $halo} continue
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    }
    set intruders 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      set cb [$cell getBBox]
      set x [expr {([$cb xMin] + [$cb xMax]) / 2}]
      set y [expr {([$cb yMin] + [$cb yMax]) / 2}]
      if {$x > [lindex $strip 0] && $x < [lindex $strip 2] && $y > [lindex $strip 1] && $y < [lindex $strip 3]} {
        incr intruders
      }
    }
    result [expr {[covered $strip] && $intruders == 0}] \
      "$unit $edge keep-out of $plan(halo) um blocked, $intruders cells inside"
  }
}

# Ports by side, stations and lanes along their own bands
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  return inside
}

array set edge_of {west left east right north top south bottom}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    incr unplaced
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {side patterns} $plan(pins) {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $want eq ""} {
        set want $edge_of($side)
      }
    }
  }
  if {$want eq "" || [port_side $bterm] ne $want} {
    lappend wrong $name
  }
}
result [expr {$unplaced == 0 && [llength $wrong] == 0}] \
  "every port on its side ([llength $wrong] wrong, $unplaced unplaced) [lrange $wrong 0 5]"

proc band_of {prefix} {
  set low 1e12
  set high -1e12
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $prefix [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  return [list $low $high]
}
foreach {pattern unit} {st1_* station1 st2_* station2 st3_* station3} {
  lassign [band_of $pattern] low high
  set sram [lindex [lmap inst $macros {expr {[unit_of $inst] eq $unit ? $inst : [continue]}}] 0]
  set flops [capture_flops $sram]
  set ys [lmap flop $flops {expr {([[$flop getBBox] yMin] + [[$flop getBBox] yMax]) / 2}}]
  set middle [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set reach [expr {150 * $dbu}]
  result [expr {$middle > $low - $reach && $middle < $high + $reach}] \
    [format "%s pins at %.0f-%.0f um beside the station's band (capture flops at %.0f um)" \
       $pattern [um $low] [um $high] [um $middle]]
}

# Routing layers and supply shapes
set tech [[ord::get_db] getTech]
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
result [expr {$::env(MAX_ROUTING_LAYER) eq $plan(max_routing_layer)}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
set top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      foreach layer $layers {
        if {[string match *TopMetal2* $layer]} {
          incr top2
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top2
      }
      if {[$bterm getSigType] ni {POWER GROUND}
          && [[$box getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
        result 0 "signal pin [$bterm getName] on $layer"
      }
    }
  }
}
result [expr {$top2 == 0}] "no TopMetal2 shapes ($top2 found)"
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  result [expr {[lsort -unique $layers] eq $plan(supply_pin_layer)}] "$net pins on [lsort -unique $layers]"
}

# Scan chains, traced from each scan input to its scan output
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  return ""
}

# Every buffer below the net is followed, since the last Q of a chain can feed
# functional buffers beside the port's own.
proc reaches_port {net port} {
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
          set out [[[$iterm getInst] findITerm X] getNet]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set level $next
  }
  return 0
}

# A synchronizer's first stage has a reset pin or a register of another clock
# in the fan-in of D, within four gates.
proc samples_other_clock {flop clock} {
  set nets [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[clock_port $net] in {rst_n cfg_rst_n}} { return 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set from [$iterm getInst]
        set master [$from getMaster]
        if {[$master isBlock]} continue
        if {[string match sg13g2_*df* [$master getName]]} {
          if {[clock_port [[$from findITerm CLK] getNet]] ne $clock} { return 1 }
          continue
        }
        foreach input [$from getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Unused spare scan flops stay out of the chains, known by their connections
set all_scan 0
set spare_scan 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[spare_unused $inst]} {
    incr spare_scan
  } else {
    incr all_scan
  }
}
set chained 0
foreach {index clock} $plan(chains) {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL" && [set flop [scan_load $net]] ne ""} {
    incr length
    lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
    set last $flop
    set net [[$flop findITerm Q] getNet]
    if {$length > $all_scan} break
  }
  set closed [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$index\]"]}]
  set clocks [lsort -unique $clocks]
  set first_stage [expr {$last ne "" && [samples_other_clock $last $clock]}]
  incr chained $length
  result [expr {$length > 0 && $closed && $clocks eq [list $clock] && !$first_stage}] \
    "chain $index: $length flops on {$clocks}, plan $clock, reaches scan_out\[$index\]: $closed, ends on a first stage: $first_stage"
}
result [expr {$chained == $all_scan}] "chains hold $chained of $all_scan scan flops, $spare_scan unused spare scan flops set aside"

puts "$checks checks, $misses missed"
if {$misses} {
  exit 1
}
set done [open $::env(STAGE_DIR)/check_floorplan.ok w]
puts $done "passed $checks checks"
close $done
