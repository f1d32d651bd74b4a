# Spare cells of tyne_mpa: shared procedures
#
# An unused spare is known by its connections, not by its name alone: its name
# starts with plan(spare_prefix), every signal input lies on a net that only
# tie cells drive and that reaches no port, and every output is open. A spare
# that an ECO has wired into the logic is no longer unused, and every check
# judges it as any other cell.
# The flow sources hooks inside a procedure, so the plan is read at global
# scope for the procedures below.
uplevel #0 [list source [file join [file dirname [info script]] plan.tcl]]

proc spare_is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# 1 if the instance is an unused spare
proc spare_unused {inst} {
  global plan
  if {![string match $plan(spare_prefix)* [$inst getName]]} { return 0 }
  if {[spare_is_tie $inst]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 0 }
      continue
    }
    # An input: tied, by tie cells only
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[$other isOutputSignal] && ![spare_is_tie [$other getInst]]} { return 0 }
    }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $drivers] == 0} { return 0 }
  }
  return 1
}

# Every unused spare of the block
proc unused_spares {} {
  global plan
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $plan(spare_prefix)* [$inst getName]] && [spare_unused $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Every instance named as a spare, tie cells aside
proc named_spares {} {
  global plan
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $plan(spare_prefix)* [$inst getName]] && ![spare_is_tie $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}
