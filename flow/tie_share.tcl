# Shared tie cells
# The floorplan's repair_tie_fanout gives each tied pin a tie cell of its own:
# every flop of the kit has a reset pin, so each flop without a reset has one,
# 5,776 tie cells at release 1.1 (12.7% of the placed cells). Once the cells
# have their global placement, and after scan stitching, which takes the tie
# cells off the scan outputs, the tied pins of each kind (sg13g2_tiehi,
# sg13g2_tielo) are grouped again: a group has at most plan(tie_share_pins)
# pins, Liberty's default_max_fanout, and each pin lies within
# plan(tie_share_distance) um, counted in x plus y, of the group's centre. One
# tie cell serves the group from its centre; the group's other tie cells and
# their nets go. Detailed placement legalizes the moved cells.
#
# Groups are grown greedily in a fixed order: the unassigned pin with the
# lowest x (then y) seeds a group, and the nearest unassigned pins join it one
# by one while the group keeps within the distance of its new centre. A tie
# cell that drives more than one pin or a port is left as it is.
source [file join [file dirname [info script]] plan.tcl]

proc share_tie_cells {max_pins distance_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set distance [expr {$distance_um * $units}]
  set before 0
  set after 0
  set area_before 0.0
  set area_after 0.0
  foreach kind {sg13g2_tiehi sg13g2_tielo} {
    set master [[ord::get_db] findMaster $kind]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]

    # Tie cells with one load pin: index -> {tie load x y}
    set pins {}
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      incr count
      set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$out getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} continue
      lassign [lrange [[lindex $loads 0] getAvgXY] 1 2] x y
      lappend pins [list $inst [lindex $loads 0] $x $y]
    }
    set pins [lsort -integer -index 2 [lsort -integer -index 3 $pins]]

    # Bins of the distance's size, for the search of near pins
    set bins {}
    for {set i 0} {$i < [llength $pins]} {incr i} {
      lassign [lindex $pins $i] inst load x y
      dict lappend bins [list [expr {int(floor($x / $distance))}] [expr {int(floor($y / $distance))}]] $i
    }
    set assigned [lrepeat [llength $pins] 0]
    set kept 0
    set removed 0
    set sizes {}
    for {set seed 0} {$seed < [llength $pins]} {incr seed} {
      if {[lindex $assigned $seed]} continue
      lassign [lindex $pins $seed] seed_inst seed_load seed_x seed_y
      set bx [expr {int(floor($seed_x / $distance))}]
      set by [expr {int(floor($seed_y / $distance))}]
      set near {}
      for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
          set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
          if {![dict exists $bins $key]} continue
          foreach i [dict get $bins $key] {
            if {$i == $seed || [lindex $assigned $i]} continue
            lassign [lindex $pins $i] inst load x y
            set d [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$d <= 2 * $distance} {
              lappend near [list $i $d]
            }
          }
        }
      }
      set group [list $seed]
      set sum_x $seed_x
      set sum_y $seed_y
      foreach candidate [lsort -integer -index 1 [lsort -integer -index 0 $near]] {
        if {[llength $group] >= $max_pins} break
        set i [lindex $candidate 0]
        lassign [lindex $pins $i] inst load x y
        set n [expr {[llength $group] + 1}]
        set cx [expr {($sum_x + $x) / double($n)}]
        set cy [expr {($sum_y + $y) / double($n)}]
        set fits 1
        foreach j [concat $group $i] {
          lassign [lindex $pins $j] - - px py
          if {abs($px - $cx) + abs($py - $cy) > $distance} {
            set fits 0
            break
          }
        }
        if {!$fits} continue
        lappend group $i
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      foreach i $group {
        lset assigned $i 1
      }
      dict incr sizes [llength $group]

      # The seed's tie cell serves the group from its centre.
      set net [[lindex [lmap iterm [$seed_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      foreach i [lrange $group 1 end] {
        lassign [lindex $pins $i] inst load
        set old [$load getNet]
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        incr removed
      }
      set n [llength $group]
      set cx [expr {round($sum_x / double($n) - [$master getWidth] / 2.0)}]
      set cy [expr {round($sum_y / double($n) - [$master getHeight] / 2.0)}]
      $seed_inst setLocation $cx $cy
      $seed_inst setPlacementStatus PLACED
      incr kept
    }
    set left [expr {$count - $removed}]
    puts [format "tie share %s: %d cells (%.0f um2) before, %d after (%.0f um2); %d pins in %d groups" \
      $kind $count [expr {$count * $cell_area}] $left [expr {$left * $cell_area}] [llength $pins] $kept]
    set line "tie share $kind: group sizes"
    foreach size [lsort -integer [dict keys $sizes]] {
      append line " $size:[dict get $sizes $size]"
    }
    puts $line
    incr before $count
    incr after $left
    set area_before [expr {$area_before + $count * $cell_area}]
    set area_after [expr {$area_after + $left * $cell_area}]
  }
  puts [format "tie share: %d tie cells (%.0f um2) before, %d after (%.0f um2), at most %d pins within %.1f um" \
    $before $area_before $after $area_after $max_pins $distance_um]
  return [list $before $after]
}

share_tie_cells $plan(tie_share_pins) $plan(tie_share_distance)
