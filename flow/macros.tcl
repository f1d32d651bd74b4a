# SRAM placement by unit, with keep-outs
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set site_width 0.48

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Each SRAM by its master and the unit named in its instance path
proc find_sram {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])u_${unit}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in unit $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach {side column} $plan(columns) {
  lassign $column master units
  set macro_width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
  set macro_height [expr {double([[[ord::get_db] findMaster $master] getHeight]) / $dbu}]
  set layout [column_layout $core_lly $core_ury $macro_height]

  if {$side eq "west"} {
    set x $core_llx
    set halo_llx [expr {$x + $macro_width}]
  } else {
    set x [snap [expr {$core_urx - $macro_width}] $core_llx $site_width]
    set halo_llx [expr {$x - $plan(halo)}]
  }

  # Top SRAM under the core edge, lower pair above the bottom band
  set y_top [dict get $layout sram_top]
  set y_mid [dict get $layout sram_middle]
  set y_low [dict get $layout sram_bottom]
  lassign $units top middle bottom

  foreach unit [list $top $middle $bottom] y [list $y_top $y_mid $y_low] {
    set inst [find_sram $master $unit]
    set orient [dict get $plan(orientation) $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-10s %-40s %-3s at (%.2f, %.2f)" $unit [$inst getName] $orient $x $y]
  }

  # Side channels toward the centre column
  set halo_urx [expr {$halo_llx + $plan(halo)}]
  create_blockage -region [list $halo_llx $y_top $halo_urx $core_ury]
  create_blockage -region [list $halo_llx $y_low $halo_urx [expr {$y_mid + $macro_height}]]

  # Pin edges keep one row free for pin access
  create_blockage -region [list $x [expr {$y_top - $plan(pin_keepout)}] \
    [expr {$x + $macro_width}] $y_top]
  create_blockage -region [list $x [expr {$y_mid + $macro_height}] \
    [expr {$x + $macro_width}] [expr {$y_mid + $macro_height + $plan(pin_keepout)}]]
  create_blockage -region [list $x [expr {$y_low - $plan(pin_keepout)}] \
    [expr {$x + $macro_width}] $y_low]
}

