# Clock measures of the top's ECO sessions (flow/eco_spine.tcl,
# flow/eco_clock.tcl), on the session's extraction at SS in the functional
# mode, as flat timing measures them: each sink at its active edge, midway
# between early and late, and each rank pin at its rising edge. The
# partitions' registers, which the top's views hide, count at the rank pin
# plus the latency inside the partition that its final database gives
# (flow/rank_latency.tcl).

# Settings, in ps
# The specification's limits: skew across the hierarchy and insertion delay
# at the top's sinks
set hierarchy_skew 100.0
set insertion_cap 350.0
# Held back from each edge of a window, for what the route then moves
set window_margin 5.0
# The plan's window for the rank pins
set pin_window {205.0 215.0}

# Latency of a pin in ps, midway between early and late on the given edge,
# for one clock, or "" where that clock does not reach it
proc midway_ps {pin edge clock {corner SS}} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

# The ranks and their clock pins
proc rank_insts {} {
  global child_blocks
  set ranks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $child_blocks [[$inst getMaster] getName]] >= 0} {
      lappend ranks $inst
    }
  }
  if {[llength $ranks] != 4} {
    fail "found [llength $ranks] ranks, not 4"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ranks]
}

# Clock of each rank pin: core_clk, or dfi_clkN for rank N
proc rank_pin_clock {inst port} {
  if {$port eq "core_clk"} {
    return core_clk
  }
  if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
    fail "rank [$inst getName] has no index"
  }
  return dfi_clk$index
}

# Functional arrival at every rank pin: {rank port} -> ps
proc rank_pin_arrivals {{clock_of ""} {corner SS}} {
  sta::worst_slack_cmd max
  set found {}
  foreach inst [rank_insts] {
    foreach port {core_clk dfi_clk} {
      set clock [expr {$clock_of eq "" ? [rank_pin_clock $inst $port] : $clock_of}]
      set arrival [midway_ps [sta::find_pin [$inst getName]/$port] rise $clock $corner]
      if {$arrival eq ""} {
        fail "$clock does not reach [$inst getName]/$port"
      }
      dict set found [list [$inst getName] $port] $arrival
    }
  }
  return $found
}

# Top sinks of each clock, memories and ranks aside: clock -> list of
# {db_iterm latency_ps}
proc top_sinks {{corner SS}} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        fail "no $corner latency at [get_full_name $pin]"
      }
      dict lappend found $clock [list [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e12}]]
    }
  }
  return $found
}

proc range_of {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The partition's latency from each clock pin to its registers
proc read_rank_latency {path} {
  if {![file exists $path]} {
    fail "no partition clock latency $path"
  }
  set in [open $path]
  set found {}
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+) (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([0-9]+)$} $line -> port corner low mean high count]} {
      dict set found $port $corner [list $low $mean $high]
    }
  }
  close $in
  foreach port {core_clk dfi_clk} {
    foreach corner {SS FF} {
      if {![dict exists $found $port $corner]} {
        fail "$path has no line for $port at $corner"
      }
    }
  }
  return $found
}

# Upstream clock cells of a pin, nearest first, through each cell's clock
# or buffer input
proc pin_ancestors {iterm} {
  set found {}
  for {set depth 0} {$depth < 40 && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend found $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
  }
  return $found
}

# Windows for the top's sinks of each group, from the rank pins and the
# partition's latency: a top sink no earlier than the latest rank register
# less the limit, no later than the earliest plus the limit or the cap
proc group_windows {pins latency} {
  global hierarchy_skew insertion_cap window_margin
  set windows {}
  set core_pins {}
  dict for {key arrival} $pins {
    lassign $key rank port
    if {$port eq "core_clk"} {
      lappend core_pins $arrival
    }
  }
  lassign [range_of $core_pins] early late
  lassign [dict get $latency core_clk SS] inside_low inside_mean inside_high
  set low [expr {$late + $inside_high - $hierarchy_skew + $window_margin}]
  set high [expr {min($early + $inside_low + $hierarchy_skew, $insertion_cap) - $window_margin}]
  foreach clock {core_clk cfg_clk} {
    dict set windows $clock [list $low $high]
  }
  lassign [dict get $latency dfi_clk SS] inside_low inside_mean inside_high
  dict for {key arrival} $pins {
    lassign $key rank port
    if {$port ne "dfi_clk"} {
      continue
    }
    set low [expr {$arrival + $inside_high - $hierarchy_skew + $window_margin}]
    set high [expr {min($arrival + $inside_low + $hierarchy_skew, $insertion_cap) - $window_margin}]
    regexp {([0-9]+)$} $rank -> index
    dict set windows dfi_clk$index [list $low $high]
  }
  return $windows
}

# Tap of a sink: the nearest clock_tap_<clock> buffer above its driver
proc sink_tap {iterm} {
  foreach inst [pin_ancestors $iterm] {
    if {[regexp {^clock_tap_(core|cfg|host|dfi)_clk[0-9]*_[0-9]+$} [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# The clock figures of the session: rank pins, windows and the top's sinks
proc write_clock_figures {file latency} {
  set pins [rank_pin_arrivals]
  set windows [group_windows $pins $latency]
  set sinks [top_sinks]
  set out [open $file w]
  puts $out "rank pins at SS, functional mode, midway between early and late (ps)"
  dict for {key arrival} $pins {
    puts $out [format "  %-20s %6.1f" [join $key /] $arrival]
  }
  puts $out [format "partition latency inside: %s" $latency]
  puts $out [format "%-10s %8s %8s %8s %8s %6s" clock low high earliest latest sinks]
  foreach clock [lsort [dict keys $sinks]] {
    lassign [range_of [lmap sink [dict get $sinks $clock] {lindex $sink 1}]] early late
    set window {- -}
    if {[dict exists $windows $clock]} {
      set window [lmap value [dict get $windows $clock] {format %.1f $value}]
    }
    puts $out [format "%-10s %8s %8s %8.1f %8.1f %6d" $clock {*}$window $early $late [llength [dict get $sinks $clock]]]
  }
  # Skew across the hierarchy by group, as flat timing forms the groups
  set figures {}
  set groups [list core_clk [list {core_clk cfg_clk} core_clk {}]]
  foreach inst [rank_insts] {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend groups dfi_clk$index [list dfi_clk$index dfi_clk [$inst getName]]
  }
  foreach {name group} $groups {
    lassign $group top_clocks port rank
    set top {}
    foreach clock $top_clocks {
      lappend top {*}[lmap sink [dict get $sinks $clock] {lindex $sink 1}]
    }
    set rank_arrivals {}
    dict for {key arrival} $pins {
      if {[lindex $key 1] eq $port && ($rank eq "" || [lindex $key 0] eq $rank)} {
        lappend rank_arrivals $arrival
      }
    }
    lassign [range_of $top] top_low top_high
    lassign [range_of $rank_arrivals] pin_low pin_high
    lassign [dict get $latency $port SS] inside_low inside_mean inside_high
    set skew [expr {max($top_high - ($pin_low + $inside_low), ($pin_high + $inside_high) - $top_low)}]
    puts $out [format "skew across the hierarchy %-9s %6.1f ps (top %.1f to %.1f, ranks %.1f to %.1f)" \
      $name $skew $top_low $top_high [expr {$pin_low + $inside_low}] [expr {$pin_high + $inside_high}]]
    lappend figures hierarchy_skew_ps_$name [format %.1f $skew]
  }
  close $out
  return $figures
}

