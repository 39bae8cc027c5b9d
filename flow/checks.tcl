# Placement gate: constraints, macros and supplies

proc check_constraints {unmatched} {
  global report_dir
  set problems {}
  foreach query $unmatched {
    lappend problems "constraint matches nothing: $query"
  }
  check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.txt
  set file [open $report_dir/unconstrained.txt]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend problems "check_setup: [string trim $line]"
    }
  }
  close $file
  return $problems
}

# Every macro placed, fixed, inside the core, on a legal orientation and clear
# of every other macro with its halo
proc check_macros {} {
  global macro_halo
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set core [$db_block getCoreArea]
  set halo [expr {round($macro_halo * $dbu)}]
  set macros {}
  set problems {}
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend problems "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro $name leaves the core"
    }
    foreach other $macros {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 + $halo && $x0 < [$box xMax] + $halo && [$box yMin] < $y1 + $halo && $y0 < [$box yMax] + $halo} {
        lappend problems "macro $name is within the halo of $other_name"
      }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $problems
}

# Every cell and macro on both supplies. The grid itself is checked when it
# is built, before any cell sits off its rails.
proc check_supplies {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  return $problems
}
