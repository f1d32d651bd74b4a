# Released pin positions
# Every signal pin goes where flow/pins_frozen.txt (scripts/frozen_pins.py, from
# the release 1.3 abstract) has it, inside the regions of flow/pins.tcl, so that
# a rebuild from synthesis keeps the abstract's pins. flow/pins.tcl sources it in
# the floorplan while pins_frozen.txt exists.
set block [ord::get_db_block]
set frozen_file [file join [file dirname [info script]] pins_frozen.txt]
set frozen 0
set handle [open $frozen_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins_frozen.txt names $name, which the design does not have"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr frozen
}
close $handle
set signals 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$frozen != $signals} {
  error "pins_frozen.txt places $frozen pins of the design's $signals signal pins"
}
puts "pins: $frozen signal pins placed from [file tail $frozen_file]"
