# Leaf delay after the tree, and the insertion report by sink group

# Clock gate that a clock net hangs from, or "" for a free branch
proc clock_gate_above {net} {
  set driver [$net getFirstOutput]
  for {set depth 0} {$depth < 40 && $driver ne "NULL"} {incr depth} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return ""
}

# Late rising arrival at every flop clock pin of a clock, grouped by the
# leaf net that drives it: net name -> list of {pin arrival_ps}
# A pin's arrival is its worst over every tag, so a data path that reaches
# a clock pin (a clock mux select, a clock used as data) spoils it. There
# is none in the partition, but the top has them and needs the capture
# clock's latency instead.
proc leaf_arrivals {clock} {
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise]}]
    dict lappend leaves [[$db_pin getNet] getName] [list [get_full_name $pin] $arrival]
  }
  return $leaves
}

proc arrival_range {sinks} {
  set arrivals [lmap sink $sinks {lindex $sink 1}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Leaf driver one size down the ladder, or "" at the bottom or for a cell
# that is not a plain buffer
set buffer_ladder {BUFx12 BUFx10 BUFx8 BUFx5 BUFx4 BUFx3 BUFx2}
proc weaker_buffer {master} {
  global buffer_ladder
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_.*)$} $master -> size flavor]} {
    return ""
  }
  set index [lsearch -exact $buffer_ladder $size]
  if {$index < 0 || $index == [llength $buffer_ladder] - 1} {
    return ""
  }
  return [lindex $buffer_ladder [expr {$index + 1}]]_$flavor
}

proc median {values} {
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Early leaves are brought up to the latest flop of the clock. Each round,
# a leaf that still arrives more than the window early gets a buffer in
# front of its flops where that brings it nearer the middle of the window,
# and otherwise its driver is made one size weaker. The latest flop stays
# the target, and both steps are measured every round, so that no leaf is
# pushed past the target.
proc balance_leaves {clock window buffer_cell rounds} {
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set leaves [leaf_arrivals $clock]
  if {![dict size $leaves]} {
    return 0
  }
  set target [tcl::mathfunc::max {*}[lmap {net sinks} $leaves {lindex [arrival_range $sinks] 1}]]
  set buffer_step 25.0
  set resize_step 5.0
  set inserted 0
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set to_buffer {}
    set to_resize {}
    dict for {net sinks} $leaves {
      lassign [arrival_range $sinks] earliest latest
      set deficit [expr {$target - $window / 2.0 - $earliest}]
      if {$earliest >= $target - $window} {
        continue
      }
      set output [[$db_block findNet $net] getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set driver [$output getInst]
      if {$deficit > $buffer_step / 2.0 && $latest + $buffer_step <= $target} {
        lappend to_buffer [list $driver $sinks $earliest]
      } elseif {$deficit > 0 && $latest + $resize_step <= $target && [set weaker [weaker_buffer [[$driver getMaster] getName]]] ne ""} {
        lappend to_resize [list $driver $weaker $net $earliest]
      }
    }

    # Buffers go in before any resize, since the estimator refuses a new
    # buffer once a master has been swapped under it
    set changed {}
    foreach item $to_buffer {
      lassign $item driver sinks earliest
      lassign [$driver getLocation] x y
      incr inserted
      insert_buffer -buffer_cell $buffer_cell \
        -load_pins [get_pins [lmap sink $sinks {lindex $sink 0}]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_${clock}_$inserted -net_name clock_delay_net_$clock
      set new_net [[sta::sta_to_db_pin [get_pins [lindex $sinks 0 0]]] getNet]
      dict set changed [$new_net getName] [list buffer $earliest]
    }
    foreach item $to_resize {
      lassign $item driver weaker net earliest
      $driver swapMaster [[ord::get_db] findMaster $weaker]
      incr resized
      dict set changed $net [list resize $earliest]
    }
    puts [format "balance_leaves %s round %d: target %.1f ps, steps %.1f and %.1f ps, %d leaves changed" \
      $clock $round $target $buffer_step $resize_step [dict size $changed]]
    if {![dict size $changed]} {
      break
    }
    estimate_parasitics -placement
    set leaves [leaf_arrivals $clock]

    # Measured steps of this round
    set steps {buffer {} resize {}}
    dict for {net change} $changed {
      lassign $change kind earliest
      if {[dict exists $leaves $net]} {
        dict lappend steps $kind [expr {[lindex [arrival_range [dict get $leaves $net]] 0] - $earliest}]
      }
    }
    if {[llength [dict get $steps buffer]]} {
      set buffer_step [median [dict get $steps buffer]]
    }
    if {[llength [dict get $steps resize]]} {
      set resize_step [median [dict get $steps resize]]
    }
  }
  puts "balance_leaves $clock: $inserted buffers inserted, $resized drivers weakened"
  return $inserted
}

# Late arrival range by sink group: free flops, each clock gate's flops and
# the macros
proc report_sink_groups {clock channel} {
  set db_block [ord::get_db_block]
  set groups {}
  dict for {net sinks} [leaf_arrivals $clock] {
    set gate [clock_gate_above [$db_block findNet $net]]
    set group [expr {$gate eq "" ? "free flops" : $gate}]
    dict lappend groups $group {*}[lmap sink $sinks {lindex $sink 1}]
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict lappend groups macros [expr {[get_property $pin arrival_max_rise]}]
    }
  }
  if {![dict size $groups]} {
    puts $channel "$clock has no flop or macro sinks"
    return
  }
  puts $channel [format "%-60s %6s %8s %8s" "$clock sink group" sinks earliest latest]
  dict for {group arrivals} $groups {
    puts $channel [format "%-60s %6d %8.1f %8.1f" $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
