# Core utilization of the final database
# Run in openroad: openroad -exit scripts/utilization.tcl. ODB_FILE names the
# database (default: files.odb of the sign-off configuration), PLAN_FILE the
# floorplan settings (default flow/plan.tcl). Cells (fill and decap aside) and
# SRAMs over the core area must lie within 52% (Tyne-MPA specification, section
# "Outline") and its tolerance, both read from the floorplan settings as the
# floorplan check reads them; here no repair allowance is added. The share is
# taken without the unused spares (flow/spares.tcl) and with them, and both
# must lie within. Exits 1 on a miss.
set root [file normalize [file join [file dirname [info script]] ..]]

proc toml_value {text section key} {
  set body ""
  regexp "\\\[$section\\\]\n(\[^\\\[\]*)" $text -> body
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]+)\"" $body -> value]} {
    error "signoff/tyne_mpa.toml has no $section.$key"
  }
  return $value
}

# Path of files.KEY
proc files_entry {root key} {
  set handle [open $root/signoff/tyne_mpa.toml]
  set text [read $handle]
  close $handle
  set path [toml_value $text files $key]
  while {[regexp {\$([A-Za-z_]\w*)} $path -> name]} {
    if {[catch {toml_value $text vars $name} value]} {
      set value $::env($name)
    }
    set path [string map [list "\$$name" $value] $path]
  }
  return $root/$path
}

source [file join $root scripts relative_path.tcl]

set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : [files_entry $root odb]}]
set plan_file [expr {[info exists ::env(PLAN_FILE)] ? $::env(PLAN_FILE) : "$root/flow/plan.tcl"}]
if {![file exists $odb_file]} {
  puts "utilization: FAIL: no database [relative $odb_file]"
  exit 2
}
source $root/flow/spares.tcl
source $plan_file
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas, unused spares apart
set unused {}
foreach inst [unused_spares] {
  dict set unused [$inst getName] 1
}
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $unused [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set share [expr {($cell_area + $macro_area) / $core_area}]
set low [expr {$plan(utilization) - $plan(utilization_tolerance)}]
set high [expr {$plan(utilization) + $plan(utilization_tolerance)}]

puts "Utilization of [file tail $odb_file]"
puts [format "  %d cells %.0f um2, %d SRAMs %.0f um2, core %.0f um2" \
  $cells $cell_area $macros $macro_area $core_area]
puts [format "  %d unused spares %.0f um2, set aside" $spares $spare_area]
set with_spares [expr {$share + $spare_area / $core_area}]
set verdict [expr {$share >= $low && $with_spares <= $high ? "PASS" : "FAIL"}]
puts [format "utilization: %s: %.1f%% of the core without the %d unused spares, %.1f%% with them (plan %.0f%%, %.0f%% to %.0f%%), %s" \
  $verdict [expr {100.0 * $share}] $spares [expr {100.0 * $with_spares}] [expr {100.0 * $plan(utilization)}] \
  [expr {100.0 * $low}] [expr {100.0 * $high}] [file tail $odb_file]]
if {$verdict ne "PASS"} {
  exit 1
}
