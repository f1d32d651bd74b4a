# Pin regions by side
# While flow/pins_frozen.txt exists, every signal pin is placed where it says
# (flow/pins_place_frozen.tcl) and no region is set: the flow's pin placer then
# has nothing to place, and it stops on a region whose pins are all placed.
if {[file exists [file join [file dirname [info script]] pins_frozen.txt]]} {
  source [file join [file dirname [info script]] pins_place_frozen.tcl]
  return
}
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set die_w [expr {double([$die xMax]) / $dbu}]

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

proc bus {name msb {lsb 0}} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Stations on the west edge, each along its own band
set west_master [lindex [dict get $plan(columns) west] 0]
set sram_height [expr {double([[[ord::get_db] findMaster $west_master] getHeight]) / $dbu}]
set layout [column_layout $core_lly $core_ury $sram_height]
foreach station {1 2 3} slot {top middle bottom} {
  set prefix st$station
  set pins [concat ${prefix}_valid ${prefix}_ring [bus ${prefix}_strip 6] \
    [bus ${prefix}_qminus 9] [bus ${prefix}_qzero 9] [bus ${prefix}_qplus 9] \
    [bus ${prefix}_crossing 3]]
  lassign [dict get $layout band_$slot] low high
  set_io_pin_constraint -pin_names $pins -region left:[span [expr {$low + 10}] [expr {$high - 10}]]
}

# Candidates on the east edge, each lane along its own band
foreach lane {0 1 2} slot {top middle bottom} {
  set pins [concat "cand_valid\[$lane\]" [bus cand_data [expr {32 * $lane + 31}] [expr {32 * $lane}]]]
  lassign [dict get $layout band_$slot] low high
  set_io_pin_constraint -pin_names $pins -region right:[span [expr {$low + 10}] [expr {$high - 10}]]
}

# Overlap exchange on the north edge of the centre column
set west_width [expr {double([[[ord::get_db] findMaster $west_master] getWidth]) / $dbu}]
set east_master [lindex [dict get $plan(columns) east] 0]
set east_width [expr {double([[[ord::get_db] findMaster $east_master] getWidth]) / $dbu}]
set centre_llx [expr {$core_llx + $west_width + $plan(halo)}]
set centre_urx [expr {$core_urx - $east_width - $plan(halo)}]
set centre [expr {($centre_llx + $centre_urx) / 2.0}]
set_io_pin_constraint -pin_names [concat ovl_in_valid [bus ovl_in_data 22]] \
  -region top:[span [expr {$centre_llx + 10}] $centre]
set_io_pin_constraint -pin_names [concat ovl_out_valid [bus ovl_out_data 22]] \
  -region top:[span $centre [expr {$centre_urx - 10}]]

# Register port, clocks and resets at the south centre
set middle [expr {$die_w / 2.0}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[span [expr {$middle - 15}] [expr {$middle + 15}]]
set_io_pin_constraint -pin_names [concat cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack \
  [bus cfg_addr 15] [bus cfg_wdata 31] [bus cfg_rdata 31]] \
  -region bottom:[span [expr {$middle - 200}] [expr {$middle - 20}]]

# Test ports
# Each chain's pins sit below the strip of the core that it covers, moved aside
# where the strip meets the register port.
set_io_pin_constraint -pin_names {scan_en test_mode} -region bottom:[span [expr {$middle + 20}] [expr {$middle + 40}]]
set_io_pin_constraint -pin_names {scan_in[8] scan_out[8]} -region bottom:[span [expr {$middle - 230}] [expr {$middle - 210}]]
set pitch [expr {($core_urx - $core_llx) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$core_llx + ($chain + 0.5) * $pitch}]
  if {abs($x - $middle) < 240} {
    set x [expr {$x < $middle ? $middle - 270 : $middle + 60}]
  }
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region bottom:[span $x [expr {$x + 20}]]
}
