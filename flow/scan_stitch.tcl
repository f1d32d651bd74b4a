# Scan chains by location
# Nine chains: 0 to 7 on clk, 8 on cfg_clk, none mixing clocks. execute_dft_plan
# is not used because it mixes clocks within a chain and may end a chain on a
# synchronizer's first stage.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  error "[$inst getName] has no pin $name"
}

# The port that a net comes from, through buffers, inverters and clock gates,
# marked with a ~ where an odd number of inverters lies between.
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [[input_iterm $inst A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[input_iterm $inst CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_sdf* [$master getName]]} continue
  set clock [source_port [[input_iterm $inst CLK] getNet]]
  if {$clock ni {clk cfg_clk}} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
}

# A synchronizer's first stage samples a reset pin or a register of the other
# clock, directly or through a few gates such as the reset bypass mux.
proc first_stage {inst clock} {
  set nets [list [[input_iterm $inst D] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[source_port $net] in {rst_n cfg_rst_n}} {
        return 1
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set from [$driver getInst]
      set master [$from getMaster]
      if {[$master isBlock]} continue
      if {[string match sg13g2_*df* [$master getName]]} {
        if {[source_port [[input_iterm $from CLK] getNet]] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of one chain: up the western half of its strip and down the eastern half,
# each half walked in bands of 20 um, alternately east and west.
proc serpentine {located upward} {
  set band 20000
  set keyed {}
  foreach item $located {
    lassign $item x y inst
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $x $inst]
  }
  set order {}
  set flip 0
  foreach row [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $row]]
    if {$flip} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap item $members {lindex $item 2}]
    set flip [expr {!$flip}]
  }
  return $order
}

proc chain_order {insts} {
  set located {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set half [expr {[llength $located] / 2}]
  return [concat [serpentine [lrange $located 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $located $half end] 0]]
}

# Chains by clock, the clk flops cut into strips of equal length from west to east
set clk_chains [lmap {index clock} $plan(chains) {expr {$clock eq "clk" ? $index : [continue]}}]
set by_x {}
foreach inst [dict get $flops clk] {
  lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
set count [llength $clk_chains]
set total [llength $by_x]
set chains {}
for {set i 0} {$i < $count} {incr i} {
  set first [expr {$i * $total / $count}]
  set last [expr {($i + 1) * $total / $count - 1}]
  dict set chains [lindex $clk_chains $i] [chain_order [lrange $by_x $first $last]]
}
foreach {index clock} $plan(chains) {
  if {$clock ne "clk"} {
    dict set chains $index [chain_order [dict get $flops $clock]]
  }
}

# Scan enable, from the net that already reaches the clock gates' test enables
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    set enable_net [[input_iterm $inst X] getNet]
    break
  }
}

proc q_net {inst} {
  set iterm [input_iterm $inst Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The scan output port's driver chain ends on a tie cell; its input is replaced
# by the chain's last Q and the tie cell removed.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set target [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $target]
    if {$driver eq "NULL"} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie(lo|hi)} $master]} break
    if {![regexp {^sg13g2_buf} $master]} {
      error "$port is driven by [$inst getName] ($master), not a tie cell"
    }
    set load [input_iterm $inst A]
    set target [$load getNet]
  }
  if {[llength [$target getITerms]] == 2 && [llength [$target getBTerms]] == 0} {
    set load [lindex [lmap iterm [$target getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $load disconnect
    $load connect $net
  } elseif {[llength [$target getITerms]] == 1} {
    # The tie drove the port directly: a buffer at the pin takes its place, as
    # on every other output.
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "[string map {\[ _ \] {}} $port]_buffer"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $target
  } else {
    error "$port shares its tie cell with other loads"
  }
  odb::dbInst_destroy $inst
  if {[llength [$target getITerms]] == 0 && [llength [$target getBTerms]] == 0} {
    odb::dbNet_destroy $target
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Generated by flow/scan_stitch.tcl: chain, clock, flops, order"
foreach {index clock} $plan(chains) {
  set order [dict get $chains $index]
  # The chain ends on the last flop that is no synchronizer's first stage.
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    if {![first_stage [lindex $order $k] $clock]} break
  }
  if {$k < 0} {
    error "chain $index holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    foreach {pin net} [list SCD $previous SCE $enable_net] {
      set iterm [input_iterm $inst $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [q_net $inst]
  }
  connect_scan_out "scan_out\[$index\]" $previous
  puts $report "$index $clock [llength $order] [join [lmap inst $order {$inst getName}]]"
  puts [format "scan chain %d on %-7s %5d flops" $index $clock [llength $order]]
}
close $report
