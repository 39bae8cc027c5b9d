# Procedures of the top's clock stage (flow/craton_ndp/clock.tcl)
# They read the globals that the stage sets: db_block, dbu, taps,
# channel_low, the cells, trunk_spacing and the buffer counters.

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

# Placed clock buffer on a new net behind input_net, named from prefix;
# returns that net
proc add_clock_buffer {master input_net x y {prefix clock_trunk}} {
  global db_block dbu trunk_buffers
  incr trunk_buffers
  set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] ${prefix}_$trunk_buffers]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $db_block ${prefix}_net_$trunk_buffers]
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latest flop of a clock
proc latest_flop {clock} {
  set latest 0.0
  dict for {net sinks} [leaf_arrivals $clock] {
    set latest [expr {max($latest, [lindex [arrival_range $sinks] 1])}]
  }
  return $latest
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

# Delay for many loads together, as delay_in_rounds for one: items is a
# list of {name measure insert}, and each round adds each item's count,
# then legalizes and measures them all once. Returns name -> {before after}.
proc delay_together {label target first_step items} {
  set figures {}
  set steps {}
  set arrivals {}
  foreach item $items {
    lassign $item name measure
    set arrival [{*}$measure]
    dict set figures $name [list $arrival $arrival]
    dict set arrivals $name $arrival
    dict set steps $name $first_step
  }
  for {set round 1} {$round <= 5} {incr round} {
    set counts {}
    foreach item $items {
      lassign $item name measure insert
      set count [expr {int(($target - [dict get $arrivals $name]) / [dict get $steps $name])}]
      if {$count >= 1} {
        {*}$insert $count
        dict set counts $name $count
      }
    }
    if {![dict size $counts]} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    foreach item $items {
      lassign $item name measure
      if {![dict exists $counts $name]} {
        continue
      }
      set previous [dict get $arrivals $name]
      set arrival [{*}$measure]
      dict set arrivals $name $arrival
      dict set steps $name [expr {max(10.0, ($arrival - $previous) / [dict get $counts $name])}]
      dict set figures $name [list [lindex [dict get $figures $name] 0] $arrival]
    }
    puts [format "%s round %d: %d items delayed, target %.1f ps" $label $round [dict size $counts] $target]
  }
  return $figures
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

# In front of a test mux's scan input
proc add_scan_delay {clock iterm count} {
  global chain_cell
  set driver [[$iterm getNet] getFirstOutput]
  add_delay_buffers scan_delay_buffers $chain_cell [sta_pin $iterm] [iterm_location $driver] \
    clock_scan_delay clock_scan_delay_net_$clock $count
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

# Pads in front of a rank pin, in the channel above it
proc add_pad_delay {iterm count} {
  global pad_cell channel_low
  set location [list [lindex [iterm_location $iterm] 0] [expr {$channel_low + 1.0}]]
  add_delay_buffers pad_buffers $pad_cell [sta_pin $iterm] $location clock_pad_delay clock_pad_delay_net $count
}

# In front of a tap buffer, beside it
proc add_tap_delay {buffer count} {
  global pad_cell
  set input [$buffer findITerm A]
  add_delay_buffers tap_delay_buffers $pad_cell [sta_pin $input] [iterm_location $input] \
    clock_tap_delay clock_tap_delay_net $count
}

# Latest flop clock pin below a net, through buffers and clock gates
proc latest_below {net} {
  set root [$net getName]
  set latest ""
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      set arrival [pin_arrival [sta_pin $iterm]]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  if {$latest eq ""} {
    fail "no flop below $root"
  }
  return $latest
}



# Copies of a clock gate, one for each cluster of at most size sinks, each
# at the middle of its cluster; returns the count of copies
proc copy_clock_gate {gate size} {
  global db_block leaf_span
  set master [$gate getMaster]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y [[$iterm getInst] getName] $iterm]
    }
  }
  set index 0
  foreach cluster [split_by_span $sinks $size $leaf_span] {
    set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap sink $cluster {lindex $sink 0}]] / [llength $cluster])}]
    set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster])}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $db_block $master [$gate getName]_copy$index]
      set copy_net [odb::dbNet_create $db_block [$net getName]_copy$index]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $cluster {
        [lindex $sink 3] disconnect
        [lindex $sink 3] connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    incr index
  }
  return [expr {$index - 1}]
}

# Semi-perimeter in um of the loads' box; loads are {x y name iterm}, in dbu
proc load_span {loads} {
  global dbu
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Loads cut in halves at the median of the box's longer side, again and
# again, until each part holds at most fanout loads within span um. A
# split into equal counts alone left single far loads in a cluster: leaves
# of 80 to 115 ps of slew.
proc split_by_span {loads fanout span} {
  if {[llength $loads] <= 1 || ([llength $loads] <= $fanout && [load_span $loads] <= $span)} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -index 2 $loads]]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_by_span [lrange $sorted $half end] $fanout $span]]
}

# A buffer at the middle of a cluster of loads on net, which then hang on
# the buffer's output; returns the buffer's input as a load
proc cluster_buffer {master net cluster prefix} {
  global db_block tree_buffers
  incr tree_buffers
  set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $cluster {lindex $load 0}]] / [llength $cluster])}]
  set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster])}]
  set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] ${prefix}_$tree_buffers]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $db_block ${prefix}_net_$tree_buffers]
  $output setSigType CLOCK
  foreach load $cluster {
    [lindex $load 3] disconnect
    [lindex $load 3] connect $output
  }
  [$inst findITerm Y] connect $output
  set input [$inst findITerm A]
  $input connect $net
  return [list $x $y [$inst getName] $input]
}

# The tree below a tap, built level by level from the sinks up. The flops
# that no clock gate drives go in clusters of at most leaf_fanout within
# leaf_span behind a leaf buffer, so that they stand one cell below the level above, as the
# gated flops do behind their gate copies. The leaf buffers and the gate
# copies then go in clusters of at most level_fanout within level_span
# behind a level buffer, and so on, until the tap can drive what is left.
# The tap drives the sinks itself only where they and the tap lie within
# leaf_span. sink_fanout, where given, replaces leaf_fanout (memory clock
# pins, of 25 fF each, take two a buffer). Returns the count of levels.
proc build_tap_tree {net {sink_fanout ""}} {
  global leaf_fanout leaf_span level_fanout level_span leaf_cell level_cell
  if {$sink_fanout eq ""} {
    set sink_fanout $leaf_fanout
  }
  set flops {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set load [list $x $y [$inst getName] $iterm]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend loads $load
    } else {
      lappend flops $load
    }
  }
  set all [concat $flops $loads]
  if {![llength $all]} {
    fail "no sink below [$net getName]"
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  if {[llength $all] <= min($level_fanout, $sink_fanout) && [load_span [concat $all [list [list $x $y]]]] <= $leaf_span} {
    return 0
  }
  if {[llength $flops]} {
    foreach cluster [split_by_span $flops $sink_fanout $leaf_span] {
      lappend loads [cluster_buffer $leaf_cell $net $cluster clock_leaf]
    }
  }
  set levels 1
  while {[llength $loads] > $level_fanout || [load_span $loads] > $level_span} {
    set clusters [split_by_span $loads $level_fanout $level_span]
    if {[llength $clusters] >= [llength $loads]} {
      break
    }
    set next {}
    foreach cluster $clusters {
      lappend next [cluster_buffer $level_cell $net $cluster clock_level]
    }
    set loads $next
    incr levels
  }
  return $levels
}

# Net that feeds a tap buffer, before any delay buffers in front of it
proc tap_source {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [string match clock_tap_delay_* [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Latest arrival at a memory clock pin below net, in ps
proc latest_memory_below {net} {
  set root [$net getName]
  set latest ""
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set arrival [pin_arrival [sta_pin $iterm]]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
          set latest $arrival
        }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {$latest eq ""} {
    fail "no memory clock pin below $root"
  }
  return $latest
}

# Rows for count spines between low and high (um): the bands that the power
# straps on layer leave free, at least 3 um wide, nearest middle first, two
# rows to a band at a third and two thirds of its width; ascending
proc spine_rows {count layer low high middle} {
  global db_block dbu
  set taken {}
  foreach net [$db_block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {$y1 > $low && $y0 < $high && [$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} {
          lappend taken [list $y0 $y1]
        }
      }
    }
  }
  if {![llength $taken]} {
    fail "no $layer strap found across the channel"
  }
  set bands {}
  set cursor $low
  foreach span [lsort -real -index 0 $taken] {
    lassign $span y0 y1
    if {$y0 - $cursor >= 3.0} {
      lappend bands [list $cursor $y0]
    }
    set cursor [expr {max($cursor, $y1)}]
  }
  if {$high - $cursor >= 3.0} {
    lappend bands [list $cursor $high]
  }
  set bands [lsort -command [list apply {{middle a b} {
    expr {abs(([lindex $a 0] + [lindex $a 1]) / 2.0 - $middle) < abs(([lindex $b 0] + [lindex $b 1]) / 2.0 - $middle) ? -1 : 1}
  }} $middle] $bands]
  set rows {}
  foreach band $bands {
    lassign $band y0 y1
    lappend rows [expr {$y0 + ($y1 - $y0) / 3.0}] [expr {$y0 + 2.0 * ($y1 - $y0) / 3.0}]
    if {[llength $rows] >= $count} {
      break
    }
  }
  if {[llength $rows] < $count} {
    fail "only [llength $rows] spine rows free of $layer straps for $count spines"
  }
  return [lsort -real [lrange $rows 0 [expr {$count - 1}]]]
}
