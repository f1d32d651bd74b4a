# Candidates for a spare on the released base: the launch registers of the
# tightest setup paths and the longest nets, each with the nearest unused spare
# that could serve it. Functional mode at the slow corner, on the base's SPEF.
source [file join [file dirname [file normalize [info script]]] .. flow spares.tcl]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
set ::tyne_corner slow
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count $::env(ECO_PATHS)

report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}

set pool {}
foreach inst [unused_spares] {
  dict lappend pool [[$inst getMaster] getName] $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::units)}]
}

proc nearest {cell point} {
  global pool
  set best ""
  set best_distance 0
  if {[dict exists $pool $cell]} {
    foreach inst [dict get $pool $cell] {
      set d [distance $point [centre $inst]]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
  }
  return [list $best $best_distance]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set report [open $::env(ECO_REPORT).tmp w]

# Launch registers
# A clone takes the loads of the original but never a scan input, so the
# far column counts the functional loads only. It joins the nets of the
# original's clock, reset and data pins, whose fanout must stay within
# Liberty's limit of 8, the clock tree's leaves and shared tie cells included.
puts $report "# Launch registers of the $count tightest setup endpoints (func, slow corner)"
puts $report "# fanout: loads of the clock, reset and data nets that a clone would join"
puts $report [format "%-8s %-50s %-24s %8s %6s %8s %s" slack_ns register nearest_spare_flop to_um loads far_um fanout]
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count [expr {10 * $count}] -endpoint_path_count 1 -sort_by_slack] {
  if {[dict size $seen] >= $count} break
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [nearest sg13g2_sdfrbpq_1 [centre $inst]] spare to
  set loads {}
  set far 0.0
  foreach iterm [input_loads [$output getNet]] {
    if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
    lappend loads $iterm
    if {$spare ne ""} {
      set far [expr {max($far, [distance [centre [$iterm getInst]] [centre $spare]])}]
    }
  }
  set fanout {}
  foreach pin {CLK RESET_B D} {
    set iterm [$inst findITerm $pin]
    lappend fanout [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [llength [input_loads [$iterm getNet]]]}]
  }
  puts $report [format "%-8.3f %-50s %-24s %8.1f %6d %8.1f %s" [get_property $path slack] [$inst getName] \
    [expr {$spare eq "" ? "none" : [$spare getName]}] $to [llength $loads] $far [join $fanout /]]
}

# Long nets
puts $report ""
puts $report "# The $count longest signal nets by bounding box, with the nearest unused sg13g2_buf_4 to their loads"
puts $report [format "%-8s %-50s %8s %6s %-24s %8s" slack_ns net box_um loads nearest_buffer to_um]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set box [$net getTermBBox]
  lappend nets [list [expr {([$box dx] + [$box dy]) / double($units)}] $net]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $nets] 0 $count-1] {
  lassign $entry length net
  set loads [input_loads $net]
  if {![llength $loads]} continue
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  lassign [nearest sg13g2_buf_4 [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]] spare to
  set slack none
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [format %.3f [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]]
    }
  }
  puts $report [format "%-8s %-50s %8.1f %6d %-24s %8.1f" $slack [$net getName] $length [llength $loads] \
    [expr {$spare eq "" ? "none" : [$spare getName]}] $to]
}
close $report
file rename -force $::env(ECO_REPORT).tmp $::env(ECO_REPORT)
