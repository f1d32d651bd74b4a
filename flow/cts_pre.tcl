# SRAM clock pins off the net before the tree
# The tree builder would hang the SRAMs on a macro tree of their own. Their clock
# pins are disconnected here, and cts_post.tcl joins them to the tree above the
# leaf level, so that the SRAMs are clocked before the flops around them.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
  puts "[$inst getName]/A_CLK taken off the clock net for the tree"
}

# Clock gates split at the SRAMs
# Some gates have registers on both sides of an SRAM, for example lane 2's
# stage 12 gate, whose registers sit in lane 2's band and above the lane SRAM
# stack. Its subtree's wires then ran round the stack and reached 0.34 ns of
# slew. Such a gate gets a copy for the registers on the far side of each SRAM,
# placed at their centre, so that every subtree stays on one side.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set copies 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach sram $srams {
    set below {}
    set above {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      if {$x < [$sram xMin] || $x > [$sram xMax]} continue
      if {$y < [$sram yMin]} {
        lappend below $iterm
      } elseif {$y > [$sram yMax]} {
        lappend above $iterm
      }
    }
    if {![llength $below] || ![llength $above]} continue

    # The copy takes the side that the gate is not on, with the registers
    # beside the SRAM's columns on that side too.
    set gate_y [lindex [$gate getLocation] 1]
    set far_above [expr {$gate_y < [$sram yMin]}]
    set far {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      set y [lindex [$iterm getAvgXY] 2]
      if {($far_above && $y > [$sram yMax]) || (!$far_above && $y < [$sram yMin])} {
        lappend far $iterm
      }
    }
    set name "[$gate getName]_split[incr copies]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts [format "%s: %d registers across the SRAM at y = %.0f um to %s" [$gate getName] [llength $far] \
      [expr {double([$sram yMin]) / [$block getDbUnitsPerMicron]}] $name]
  }
}
global_connect
puts "$copies clock gates split at the SRAMs"
