# Die and core outline of tyne_mpa from the synthesized netlist
# Run after synthesis. Writes DIE_AREA and CORE_AREA to $SIZE_FILE for the floorplan.
source [file join [file dirname [info script]] plan.tcl]

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area by kind
# Buffers from synthesis are left out, because the floorplan removes them and
# timing repair puts back what it needs (the repair allowance).
set cell_area 0.0
set buffer_area 0.0
set tie_area 0.0
set macro_area 0.0
set flops 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    set buffer_area [expr {$buffer_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # The floorplan gives every load of a tie cell its own tie cell, and the
  # outline is sized for them. flow/tie_share.tcl shares them after global
  # placement; the count here stays, so that the outline stays the one of
  # release 1.1 (doc/plan.rst, Outline).
  if {[string match sg13g2_tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 2}]
        set tie_area [expr {$tie_area + max(0, $loads) * $area}]
      }
    }
  }
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> base]} {
    incr flops
    set twin [$db findMaster sg13g2_s$base]
    if {$twin eq "NULL"} {
      error "no scan flop for $name"
    }
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}

# Standard cells after scan and repair
set placed_area [expr {($cell_area + $tie_area + $scan_area) * (1.0 + $plan(repair_growth))}]
set core_area [expr {($placed_area + $macro_area) / $plan(utilization)}]

# Core height h and width w with (w + 2 mx) = aspect (h + 2 my) and w h = core_area,
# h rounded up to whole rows and w following the aspect, so the core never shrinks
set site_width 0.48
set row_height 3.78
set mx $plan(margin_x)
set my $plan(margin_y)
set a $plan(aspect)
set b [expr {2.0 * ($a * $my - $mx)}]
set h [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
set rows [expr {int(ceil($h / $row_height))}]
set h [expr {$rows * $row_height}]
set w [expr {$a * ($h + 2.0 * $my) - 2.0 * $mx}]
set sites [expr {int(ceil($w / $site_width))}]
set w [expr {$sites * $site_width}]
set derived_rows $rows
set derived_sites $sites
set derived_w $w
set derived_h $h

# The frozen outline replaces the derived one
set fill [expr {($placed_area + $macro_area) / ($w * $h)}]
if {[info exists plan(frozen_rows)]} {
  set rows $plan(frozen_rows)
  set sites $plan(frozen_sites)
  set h [expr {$rows * $row_height}]
  set w [expr {$sites * $site_width}]
  set fill [expr {($placed_area + $macro_area) / ($w * $h)}]
  if {$fill > $plan(utilization) + $plan(utilization_tolerance)} {
    error [format "the frozen core of %.2f x %.2f um would be %.1f%% full" $w $h [expr {100.0 * $fill}]]
  }
}
set die_w [expr {$w + 2.0 * $mx}]
set die_h [expr {$h + 2.0 * $my}]

# Bands and centre column
set sram_height 118.78
set band [expr {($h - 3.0 * $sram_height) / 3.0}]
set widths {}
foreach {side column} $plan(columns) {
  set master [$db findMaster [lindex $column 0]]
  lappend widths [expr {double([$master getWidth]) / $dbu}]
}
set centre [expr {$w - [tcl::mathop::+ {*}$widths] - 2.0 * $plan(halo)}]

puts ""
puts "Outline of tyne_mpa"
puts [format "  synthesis buffers, removed     %10.0f um2" $buffer_area]
puts [format "  standard cells, synthesized    %10.0f um2" $cell_area]
puts [format "  tie cells, one a load          %10.0f um2" $tie_area]
puts [format "  scan growth, %5d flops       %10.0f um2" $flops $scan_area]
puts [format "  repair growth, %3.0f%%            %10.0f um2" [expr {100 * $plan(repair_growth)}] \
  [expr {$placed_area - $cell_area - $tie_area - $scan_area}]]
puts [format "  standard cells, placed         %10.0f um2" $placed_area]
puts [format "  SRAMs                          %10.0f um2" $macro_area]
puts [format "  core at %2.0f%% utilization       %10.0f um2" [expr {100 * $plan(utilization)}] $core_area]
puts [format "  core derived                   %8.2f x %.2f um (%d rows)" $derived_w $derived_h $derived_rows]
puts [format "  core                           %8.2f x %.2f um (%d rows)%s" $w $h $rows \
  [expr {[info exists plan(frozen_rows)] ? ", frozen" : ""}]]
puts [format "  placed with allowance, filling %8.1f%% of the core" [expr {100.0 * $fill}]]
puts [format "  die                            %8.2f x %.2f um (aspect %.3f)" $die_w $die_h [expr {$die_w / $die_h}]]
puts [format "  band height                    %8.2f um" $band]
puts [format "  centre column                  %8.2f um" $centre]
puts ""

if {$band < $sram_height / 2.0} {
  error "bands of [format %.1f $band] um are too low for the SRAM pins"
}
if {$centre < 2.0 * $plan(halo)} {
  error "the centre column of [format %.1f $centre] um is too narrow"
}

set out [open $::env(SIZE_FILE) w]
puts $out "# Generated by flow/size.tcl from the synthesized netlist"
puts $out [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_w $die_h]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $mx $my [expr {$mx + $w}] [expr {$my + $h}]]
close $out
