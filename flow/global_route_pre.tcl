# Before global routing: layer capacities, SRAM antenna diodes

# Capacity by layer
# Crowding Metal2 slows detailed routing most, so Metal2 and Metal3 keep more of
# their tracks free than the layers above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# Antenna diodes at the SRAMs
# The SRAM abstracts carry no antenna values, so check_antennas and repair_antennas
# can't see a long net into or out of a macro. Each SRAM input gets a diode beside
# its pin, and each gate that an SRAM output drives gets one beside it. Nets from
# tie cells have the tie cell's diffusion and are left out.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set pin_keepout [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set count 0

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_diode {master name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [tied $net]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    # The pins face the core: below an upright SRAM, above a flipped one.
    if {[$sram getOrient] eq "MX"} {
      set y [expr {[$box yMax] + $pin_keepout}]
    } else {
      set y [expr {[$box yMin] - 2 * $pin_keepout}]
    }
    if {[$iterm isInputSignal]} {
      add_diode $diode sram_antenna_[incr count] $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $sram} continue
        set location [[$load getInst] getLocation]
        add_diode $diode sram_antenna_[incr count] $net {*}$location
      }
    }
  }
}
puts "$count antenna diodes at the SRAMs"
global_connect
detailed_placement
check_placement -verbose
