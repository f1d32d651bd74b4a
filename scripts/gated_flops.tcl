# Share of flops clocked through a clock gate
# Run in openroad: openroad -exit scripts/gated_flops.tcl. ODB_FILE names the
# database (default: files.odb of the sign-off configuration) and MIN_GATED the
# least share (default 0.90, from the Tyne-MPA specification, section "Power").
# Unused spare flops (flow/spares.tcl) are set aside; any other flop whose
# clock reaches no port is a miss. Exits 1 on a miss.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/spares.tcl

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
set least [expr {[info exists ::env(MIN_GATED)] ? $::env(MIN_GATED) : 0.90}]
if {![file exists $odb_file]} {
  puts "gated_flops: FAIL: no database [relative $odb_file]"
  exit 2
}
read_db $odb_file
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Clock path of one clock pin
# Walks back through buffers, inverters and clock gates to a port. Returns the
# port (or "none" where the path ends elsewhere) and the gates passed.
proc clock_source {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      lappend gates $master
      set net [input_net $inst CLK]
    } else {
      break
    }
  }
  return [list none $gates]
}

# Flops by clock and gate, unused spares aside
set unused {}
foreach inst [unused_spares] {
  dict set unused [$inst getName] 1
}
set total 0
set gated 0
set set_aside 0
set unclocked {}
array set by_port {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  if {[dict exists $unused [$inst getName]]} {
    incr set_aside
    continue
  }
  incr total
  lassign [clock_source [input_net $inst CLK]] port gates
  if {$port eq "none"} {
    lappend unclocked [$inst getName]
  }
  if {[lsearch -exact $gates sg13g2_slgcp_1] >= 0} {
    incr gated
    set kind gated
  } elseif {[llength $gates]} {
    set kind "other gate"
  } else {
    set kind free
  }
  if {![info exists by_port($port,$kind)]} {
    set by_port($port,$kind) 0
  }
  incr by_port($port,$kind)
}

puts "Clock gating of [file tail $odb_file]"
foreach key [lsort [array names by_port]] {
  lassign [split $key ,] port kind
  puts [format "  %-8s %-10s %6d flops" $port $kind $by_port($key)]
}
if {$total == 0} {
  puts "gated_flops: FAIL: the database holds no flop"
  exit 1
}
foreach name [lrange $unclocked 0 19] {
  puts "  MISS  $name: the clock reaches no port"
}
set share [expr {double($gated) / $total}]
set verdict [expr {$share >= $least && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
puts [format "gated_flops: %s: %.1f%% of %d flops behind sg13g2_slgcp_1 (least %.0f%%), %d without a clock, %d unused spare flops set aside, %s" \
  $verdict [expr {100.0 * $share}] $total [expr {100.0 * $least}] [llength $unclocked] $set_aside [file tail $odb_file]]
if {$verdict ne "PASS"} {
  exit 1
}
