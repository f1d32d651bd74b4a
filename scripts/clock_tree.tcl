# Clock skew, insertion delay and tree slew by mode and corner
# Run in openroad from the project's root: openroad -exit scripts/clock_tree.tcl.
# ODB_FILE names the database (default: files.odb of the sign-off configuration),
# WORK_DIR the folder for logs (default build/own/clock_tree), SDC_DIR the folder
# of the modes' SDC files (default flow/sdc). The script starts
# one openroad session for each mode and corner, three at a time, with clocks
# propagated, and reads in each:
# - the rising arrival at every flop clock pin of each clock, giving the
#   insertion delay and the skew as their spread, and apart from them the
#   arrival at the SRAMs' clock pins;
# - the slew at every pin of each clock tree (buffers, inverters, clock gates,
#   register clock pins), against the SDC's set_max_transition where it applies.
# Parasitics: the sign-off run's SPEF of the corner where it is newer than the
# database, else an extraction with the platform's RCX rules, else (before
# routing) the placement estimate. Only an SDC limit fails a figure; a session
# that fails or reports nothing fails the check. Exits 1 on a miss.
set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set modes {func shift capture}
set corners {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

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

# One mode at one corner
proc session {mode corner} {
  global root platform sram_lib srams corners
  lassign [dict get $corners $corner] cell_lib macro_corner
  cd $root
  read_liberty $platform/lib/$cell_lib.lib
  foreach sram $srams {
    read_liberty $sram_lib/${sram}_$macro_corner.lib
  }
  read_db $::env(ODB_FILE)
  if {$::env(PARASITICS) eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(PARASITICS)
  }

  # SDC, recording set_max_transition
  set ::transition_limits {}
  rename ::set_max_transition ::real_set_max_transition
  proc ::set_max_transition {args} {
    lappend ::transition_limits $args
    ::real_set_max_transition {*}$args
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]

  foreach clock [all_clocks] {
    set name [get_name $clock]

    # Flop clock pins, SRAM clock pins apart
    set arrivals {}
    set macro_arrivals {}
    set missing 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr missing
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_arrivals $arrival
      } else {
        lappend arrivals [list $arrival [get_full_name $pin]]
      }
    }
    if {[llength $macro_arrivals]} {
      set sorted [lsort -real $macro_arrivals]
      puts [format "MACRO %s %s %s %d %.4f %.4f" $mode $corner $name [llength $sorted] \
        [lindex $sorted 0] [lindex $sorted end]]
    }
    if {[llength $arrivals]} {
      set sorted [lsort -real -index 0 $arrivals]
      lassign [lindex $sorted 0] low low_pin
      lassign [lindex $sorted end] high high_pin
      set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
      puts [format "ARRIVAL %s %s %s %d %d %.4f %.4f %.4f %s %s" $mode $corner $name \
        [llength $arrivals] $missing $low $mean $high [string map {" " _} $low_pin] [string map {" " _} $high_pin]]
    } else {
      puts [format "ARRIVAL %s %s %s 0 %d - - - - -" $mode $corner $name $missing]
    }

    # Tree pins, source to sinks
    set tree {}
    set buffers 0
    set drivers [get_property $clock sources]
    set seen [dict create]
    while {[llength $drivers]} {
      set driver [lindex $drivers 0]
      set drivers [lrange $drivers 1 end]
      lappend tree $driver
      if {[get_ports -quiet [get_full_name $driver]] ne ""} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $driver]]
        set net [get_nets -quiet [[$bterm getNet] getName]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set key [get_full_name $load]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        lappend tree $load
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set pin_name [get_property $load lib_pin_name]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]
            || ([regexp {^sg13g2_s?lgcp} $master] && $pin_name eq "CLK")} {
          if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            incr buffers
          }
          lappend drivers {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
      }
    }

    # Limit of this clock from the SDC
    set limit ""
    foreach call $::transition_limits {
      set value [lindex [lsearch -all -inline -regexp $call {^[0-9.eE+-]+$}] 0]
      if {"-data_path" in $call && "-clock_path" ni $call} continue
      set objects [lindex $call end]
      set applies [expr {$objects eq [current_design] || [string match *current_design* $objects]}]
      foreach object $objects {
        if {![catch {get_name $object} object_name] && $object_name eq $name} {
          set applies 1
        }
      }
      if {$applies && ($limit eq "" || $value < $limit)} {
        set limit $value
      }
    }

    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} continue
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        incr over
      }
    }
    puts [format "SLEW %s %s %s %d %d %.4f %s %s %d" $mode $corner $name [llength $tree] $buffers \
      $worst [expr {$limit eq "" ? "-" : $limit}] [string map {" " _} $worst_pin] $over]
  }
}

if {[info exists ::env(CLOCK_TREE_MODE)]} {
  session $::env(CLOCK_TREE_MODE) $::env(CLOCK_TREE_CORNER)
  exit 0
}

# Driver
# Absolute paths for the sessions, symbolic links kept
set odb_file [file join [pwd] [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : [files_entry $root odb]}]]
set work [file join [pwd] [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "$root/build/own/clock_tree"}]]
set ::env(SDC_DIR) [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow/sdc"}]
if {![file exists $odb_file]} {
  puts "clock_tree: FAIL: no database [relative $odb_file]"
  exit 2
}
file mkdir $work
read_db $odb_file
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Parasitics by corner
set nominal ""
dict for {corner libs} $corners {
  set spef $root/build/signoff/tyne_mpa/parasitics/$corner.spef
  if {$routed && [file exists $spef] && [file mtime $spef] > [file mtime $odb_file]} {
    dict set parasitics $corner $spef
    dict set origin $corner "sign-off SPEF"
  } elseif {$routed} {
    if {$nominal eq ""} {
      set nominal $work/nominal.spef
      define_process_corner -ext_model_index 0 X
      # The extractor names its rule file by its absolute path; keep it out of the log
      suppress_message RCX 435
      extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
      write_spef $nominal
    }
    dict set parasitics $corner $nominal
    dict set origin $corner "nominal RCX extraction"
  } else {
    dict set parasitics $corner placement
    dict set origin $corner "placement estimate, not routed"
  }
}

# Sessions by corner
set results {}
set failures {}
dict for {corner libs} $corners {
  set pipes {}
  foreach mode $modes {
    set log $work/$mode.$corner.log
    set ::env(CLOCK_TREE_MODE) $mode
    set ::env(CLOCK_TREE_CORNER) $corner
    set ::env(ODB_FILE) $odb_file
    set ::env(PARASITICS) [dict get $parasitics $corner]
    lappend pipes $mode $log [open "|openroad -no_splash -no_init -threads 1 -exit $script >& $log" w]
  }
  foreach {mode log pipe} $pipes {
    if {[catch {close $pipe} message]} {
      lappend failures "$mode at $corner: session failed, see [relative $log]"
    }
    set handle [open $log]
    set lines [lsearch -all -inline -regexp [split [read $handle] \n] {^(ARRIVAL|MACRO|SLEW) }]
    close $handle
    if {[llength $lines] == 0} {
      lappend failures "$mode at $corner: no figures, see [relative $log]"
    }
    lappend results {*}$lines
  }
}
unset ::env(CLOCK_TREE_MODE)

# Report
puts "Clock trees of [file tail $odb_file]"
dict for {corner how} $origin {
  puts "  parasitics at $corner: $how"
}
puts [format "  %-8s %-16s %-8s %6s %9s %9s %9s %9s" mode corner clock sinks "min ns" "mean ns" "max ns" "skew ns"]
set worst_skew 0.0
foreach line [lsearch -all -inline $results "ARRIVAL *"] {
  lassign $line - mode corner clock count missing low mean high low_pin high_pin
  if {$count == 0 || $missing > 0} {
    lappend failures "$mode at $corner: $missing of [expr {$count + $missing}] $clock register clock pins have no arrival"
  }
  if {$count == 0} continue
  set skew [expr {$high - $low}]
  if {$skew > $worst_skew} {
    set worst_skew $skew
    set extremes "earliest $low_pin, latest $high_pin ($mode, $corner)"
  }
  puts [format "  %-8s %-16s %-8s %6d %9.3f %9.3f %9.3f %9.3f" $mode $corner $clock $count $low $mean $high $skew]
}
if {[info exists extremes]} {
  puts "  widest spread: $extremes"
}
foreach line [lsearch -all -inline $results "MACRO *"] {
  lassign $line - mode corner clock count low high
  puts [format "  %-8s %-16s %-8s %6d SRAM clock pins from %.3f to %.3f ns" $mode $corner $clock $count $low $high]
}
puts [format "  %-8s %-16s %-8s %6s %8s %10s  %s" mode corner clock pins buffers "slew ns" "limit ns, worst pin"]
set worst_slew 0.0
foreach line [lsearch -all -inline $results "SLEW *"] {
  lassign $line - mode corner clock pins buffers worst limit pin over
  set worst_slew [expr {max($worst_slew, $worst)}]
  puts [format "  %-8s %-16s %-8s %6d %8d %10.3f  %s, %s" $mode $corner $clock $pins $buffers $worst $limit $pin]
  if {$over > 0} {
    lappend failures "$mode at $corner: $over $clock tree pins over the SDC's max transition of $limit ns"
  }
}
foreach failure $failures {
  puts "  MISS  $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set sessions [lsort -unique [lmap line [lsearch -all -inline $results "ARRIVAL *"] {lrange $line 1 2}]]
puts [format "clock_tree: %s: skew at most %.3f ns, tree slew at most %.3f ns, %d modes and corners, %s" \
  $verdict $worst_skew $worst_slew [llength $sessions] [file tail $odb_file]]
if {[llength $failures]} {
  exit 1
}
