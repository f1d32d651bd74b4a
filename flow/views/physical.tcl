# LEF abstract and netlists of tyne_mpa, from the final database
# The LEF has the signal pins on the die edges, an obstruction over the whole
# block on each routing layer it uses (Metal1 to Metal5), and the TopMetal1
# straps as the VDD and VSS pins. write_abstract_lef also covers TopMetal1 with
# an obstruction, which would hide the supply pins from the chip's TopVia2; the
# block has nothing on TopMetal1 but those straps, so that obstruction is
# dropped. Nothing is on TopMetal2. Two netlists: one with every cell for LVS,
# and one without the physical cells (fill, tap, antenna diodes, ...) for
# simulation and timing.
read_db $::env(ODB_FILE)
set views $::env(VIEWS_DIR)
file mkdir $views

# Masters with no logic: no signal pin, or only the antenna diode's
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signals
      }
      set name [$master getName]
      if {$signals == 0 || [string match *antenna* $name]} {
        lappend names $name
      }
    }
  }
  return [lsort $names]
}

set physical [physical_masters]
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} { dict incr used $master }
}
dict for {master count} $used { puts "VIEWS physical $master $count" }

write_abstract_lef -bloat_occupied_layers $views/tyne_mpa.lef.tmp
set in [open $views/tyne_mpa.lef.tmp]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $views/tyne_mpa.lef.tmp2 w]
puts $out "# tyne_mpa abstract, written by flow/views/physical.tcl (make views) from the final database; do not edit"
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}}]
  }
  if {$in_obs && $skip} continue
  puts $out $line
}
close $out
file delete $views/tyne_mpa.lef.tmp

write_verilog -include_pwr_gnd $views/tyne_mpa_lvs.v.tmp
write_verilog -remove_cells $physical $views/tyne_mpa.v.tmp
file rename -force $views/tyne_mpa_lvs.v.tmp $views/tyne_mpa_lvs.v
file rename -force $views/tyne_mpa.v.tmp $views/tyne_mpa.v
# The LEF last: make tests for it
file rename -force $views/tyne_mpa.lef.tmp2 $views/tyne_mpa.lef
