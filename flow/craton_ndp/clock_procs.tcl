# Procedures of the top's clock stage (flow/craton_ndp/clock.tcl)
# They read the globals that the stage sets: db_block, dbu, rank_pins,
# trunk_cell, trunk_spacing and the buffer counters.

# Nets that the test muxes of a clock drive: the clock port's loads are its
# test muxes
proc mux_nets {clock} {
  global db_block
  set nets {}
  foreach mux_input [[[$db_block findBTerm $clock] getNet] getITerms] {
    lappend nets [[[$mux_input getInst] getFirstOutput] getNet]
  }
  return $nets
}

# Placed clock buffer on a new net behind input_net; returns that net
proc add_clock_buffer {master input_net x y} {
  global db_block dbu trunk_buffers
  incr trunk_buffers
  set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] clock_trunk_$trunk_buffers]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $db_block clock_trunk_net_$trunk_buffers]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Late rising arrival at a pin in ps, or "" where no clock reaches it
# Only one clock reaches each clock pin of the top in the functional mode,
# so the worst arrival is that clock's.
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Database names keep their escapes, which get_pins would read as a pattern
proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Location of a pin in um
proc iterm_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Repeaters from point from to point to; with end_buffer the last one
# stands at the end. Returns the net at the end.
proc repeat_clock {net from to end_buffer} {
  global trunk_cell trunk_spacing
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  set last [expr {$end_buffer ? $segments : $segments - 1}]
  for {set step 1} {$step <= $last} {incr step} {
    set fraction [expr {double($step) / $segments}]
    set net [add_clock_buffer $trunk_cell $net \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }
  return $net
}

# Trunk from point from to a set of pins: repeaters to the middle of the
# set, then a half of the set on each side, down to one pin each
proc build_trunk {net from iterms} {
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    $iterm connect [repeat_clock $net $from [iterm_location $iterm] 1]
    return
  }
  set points [lmap iterm $iterms {iterm_location $iterm}]
  set x [expr {([tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]] + [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]] + [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]) / 2.0}]
  set middle_net [repeat_clock $net $from [list $x $y] 1]
  set order [lsort -real -indices [lmap point $points {lindex $point 0}]]
  set half [expr {[llength $iterms] / 2}]
  build_trunk $middle_net [list $x $y] [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $iterms $index}]
  build_trunk $middle_net [list $x $y] [lmap index [lrange $order $half end] {lindex $iterms $index}]
}

# Whether a net leads back to a port through at most eight cells
proc reaches_port {net port} {
  set nets [list $net]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Rank latency from the views
# The views carry each clock pin's internal latency at SS as clock tree
# paths, and their arcs count from the pin. A view written with ideal
# clocks has no internal latency in its arcs, whatever its clock tree
# paths say, so the latency taken is never more than the earliest clock
# to output on that pin.
proc view_latency {master pin} {
  set path build/$master/${master}_SS.lib
  if {![file exists $path]} {
    fail "no view $path for the rank latency"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set pattern [format {pin\("%s"\) \{(.*?)\n    \}} $pin]
  if {![regexp $pattern $text -> body]} {
    fail "$path has no pin $pin"
  }
  set tree {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $body -> value]} {
      fail "$path has no ${kind}_clock_tree_path on $pin"
    }
    lappend tree $value
  }
  set pattern [format {related_pin : "%s";\s*timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.]+)} $pin]
  set outputs [lmap {match value} [regexp -all -inline $pattern $text] {set value}]
  if {![llength $outputs]} {
    fail "$path has no clock to output arc from $pin"
  }
  return [expr {min(([lindex $tree 0] + [lindex $tree 1]) / 2.0, [tcl::mathfunc::min {*}$outputs])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals at the rank pins of a clock
proc rank_pin_arrivals {clock} {
  global rank_pins
  set arrivals {}
  dict for {name entry} $rank_pins {
    lassign $entry iterm pin_clock
    if {$pin_clock ne $clock} {
      continue
    }
    set arrival [pin_arrival [sta_pin $iterm]]
    if {$arrival eq ""} {
      fail "$clock doesn't reach $name after the trunk"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

# Latest flop of a clock
proc latest_flop {clock} {
  set latest 0.0
  dict for {net sinks} [leaf_arrivals $clock] {
    set latest [expr {max($latest, [lindex [arrival_range $sinks] 1])}]
  }
  return $latest
}

# Nets that the test mux of a clock and the tree builder's copies of it
# drive, with their loads other than the rank trunk
proc root_loads {clock} {
  set roots {}
  foreach net [mux_nets $clock] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
        lappend loads [sta_pin $iterm]
      }
    }
    if {[llength $loads]} {
      dict set roots [$net getName] $loads
    }
  }
  return $roots
}

# Nets of a clock's ungated tree below its test muxes
proc tree_nets {clock} {
  global db_block
  set nets [dict keys [root_loads $clock]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[$db_block findNet [lindex $nets $index]] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [regexp {^clock_(trunk|memory)_} [$inst getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets [$output getName]] < 0} {
        lappend nets [$output getName]
      }
    }
  }
  return $nets
}

# Flop clock pin arrivals of a clock by instance name
proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set arrivals [$inst getName] [pin_arrival $pin]
    }
  }
  return $arrivals
}

# Arrivals at the flops that feed a memory's inputs through logic
proc writer_arrivals {inst clock_iterm flops} {
  set writers {}
  set visited {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $clock_iterm} {
      lappend inputs $iterm
    }
  }
  for {set depth 0} {$depth < 8 && [llength $inputs]} {incr depth} {
    set next {}
    foreach input $inputs {
      set net [$input getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $visited $source_name]} {
        continue
      }
      dict set visited $source_name 1
      if {[dict exists $flops $source_name]} {
        lappend writers [dict get $flops $source_name]
      } elseif {![[$source getMaster] isBlock]} {
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next $iterm
          }
        }
      }
    }
    set inputs $next
  }
  return $writers
}

# Latest of a list of clock pins, failing where no clock reaches any
proc shift_latest {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    fail "scan_clk reaches no flop of a tree with the probe clock"
  }
  return $latest
}

# Delay in rounds
# Each round adds count buffers in front of a set of loads (the command
# insert, given the count) and measures the arrival again (the command
# measure). The step, the delay of one buffer, starts at a first guess
# and is measured each round, unless with single_round 0 a round of one
# buffer, which also unloads its driver, doesn't count. Rounds stop within
# a step of the target, never past it, after five at most. Returns the
# arrival before and after.
proc delay_in_rounds {label target first_step measure insert {single_round 1}} {
  set before [{*}$measure]
  set arrival $before
  set step $first_step
  set count [expr {int(($target - $arrival) / $step)}]
  for {set round 1} {$round <= 5 && $count >= 1} {incr round} {
    {*}$insert $count
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [{*}$measure]
    if {$single_round || $count > 1} {
      set step [expr {max(10.0, ($arrival - $previous) / $count)}]
    }
    puts [format "%s round %d: %d buffers, %.1f ps, target %.1f ps" $label $round $count $arrival $target]
    set count [expr {int(($target - $arrival) / $step)}]
  }
  return [list $before $arrival]
}

# count delay buffers of master in front of loads, at location, named from
# prefix and the global counter named counter
proc add_delay_buffers {counter master loads location prefix net_name count} {
  upvar #0 $counter number
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    incr number
    insert_buffer -buffer_cell $master -load_pins $loads -location $location \
      -buffer_name ${prefix}_$number -net_name $net_name
  }
}

# In front of a rank trunk's first repeater
proc add_trunk_delay {clock first_buffer count} {
  global trunk_delay_cell
  set input [$first_buffer findITerm A]
  set driver [[$input getNet] getFirstOutput]
  add_delay_buffers trunk_delay_buffers $trunk_delay_cell [sta_pin $input] [iterm_location $driver] \
    clock_trunk_delay clock_trunk_delay_net_$clock $count
}

# In front of the tree builder's first buffers on every root net of a clock
proc add_root_delay {clock count} {
  global db_block chain_cell
  dict for {net loads} [root_loads $clock] {
    set driver [[$db_block findNet $net] getFirstOutput]
    add_delay_buffers chain_buffers $chain_cell $loads [iterm_location $driver] \
      clock_root_delay clock_root_delay_net_$clock $count
  }
}

# In front of a test mux's scan input
proc add_scan_delay {clock iterm count} {
  global chain_cell
  set driver [[$iterm getNet] getFirstOutput]
  add_delay_buffers scan_delay_buffers $chain_cell [sta_pin $iterm] [iterm_location $driver] \
    clock_scan_delay clock_scan_delay_net_$clock $count
}

# Mean arrival at the rank pins of a clock
proc rank_pin_mean {clock} {
  return [mean [rank_pin_arrivals $clock]]
}

# Long leaves
# A leaf whose estimated slew at SS passes limit at any of its flops is
# split where its flops lie furthest apart, along the longer side of
# their box: the group without the flop nearest the driver moves behind a
# new buffer of master at that group's centre. Leaf balancing then brings
# the rest level again. Returns the count of new buffers.
proc split_long_leaves {clock limit master} {
  global db_block
  set added 0
  dict for {net sinks} [leaf_arrivals $clock] {
    if {[llength $sinks] < 2} {
      continue
    }
    set worst 0.0
    set points {}
    foreach sink $sinks {
      set pin [get_pins [lindex $sink 0]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend points [list $pin {*}[iterm_location [sta::sta_to_db_pin $pin]]]
    }
    if {$worst <= $limit} {
      continue
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set cut 1
    set widest -1.0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    lassign [iterm_location [[$db_block findNet $net] getFirstOutput]] dx dy
    set nearest [lindex [lsort -real -index 3 [lmap point $sorted {
      list {*}$point [expr {abs([lindex $point 1] - $dx) + abs([lindex $point 2] - $dy)}]
    }]] 0 0]
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    set far [expr {[lsearch -exact [lmap point $low {lindex $point 0}] $nearest] >= 0 ? $high : $low}]
    set x [mean [lmap point $far {lindex $point 1}]]
    set y [mean [lmap point $far {lindex $point 2}]]
    incr added
    insert_buffer -buffer_cell $master -load_pins [lmap point $far {lindex $point 0}] \
      -location [list $x $y] -buffer_name clock_split_${clock}_$added -net_name clock_split_net_$clock
    puts [format "split_long_leaves %s: %s at %.1f ps, %d of %d flops behind a buffer at (%.1f, %.1f)" \
      $clock $net $worst [llength $far] [llength $sinks] $x $y]
  }
  return $added
}
