# Capture flops under the SRAM pins
# The read data arrives about 5.15 ns into the 7.27 ns cycle, so each capture flop
# is moved from its global placement to just past the pin keep-out, under the
# output pin that drives it, in two rows alternating along the edge. Detailed
# placement legalizes them there.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lly [[$block getCoreArea] yMin]
set row [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set keepout [expr {round($plan(pin_keepout) * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop ne $inst && [string match sg13g2_*df* [[$flop getMaster] getName]]} {
        lappend loads [list $x $flop]
      }
    }
  }

  if {[$inst getOrient] eq "MX"} {
    set first [expr {$core_lly + (([$box yMax] - $core_lly + $row - 1) / $row) * $row + $keepout}]
    set rows [list $first [expr {$first + $row}]]
  } else {
    set first [expr {[$box yMin] - $keepout - $row}]
    set rows [list $first [expr {$first - $row}]]
  }
  set index 0
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x flop
    set width [[$flop getMaster] getWidth]
    set llx [expr {(($x - $width / 2) / $site) * $site}]
    set llx [expr {max([$box xMin], min($llx, [$box xMax] - $width))}]
    $flop setLocation $llx [lindex $rows [expr {$index % 2}]]
    $flop setPlacementStatus PLACED
    incr index
  }
  puts [format "%-40s %3d capture flops under its pins" [$inst getName] $index]
}
