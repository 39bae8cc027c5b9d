# Closing rounds on the routed database: repairs in one mode at one corner
# a session, then the changed nets routed again in a session of their own
# The rounds after flow/eco.tcl all read that stage's extraction, in which
# the clock nets keep the wires that sign-off reads, so each round sees the
# clock arrivals, and so the port delays' reference registers, that
# sign-off sees. A round keeps every wire that its repairs leave alone,
# takes off the wires of the nets that they change, and gives those nets new
# global-route guides incrementally. The last session routes them in detail
# (eco_round_route). A net that an earlier round split keeps its old wire in
# the extraction that the later rounds read, and a net that a round makes
# has none and is read on placement estimates; the trim rounds
# (flow/eco_trim.tcl) leave the earlier rounds' nets out of what they read.
# Stage scripts: flow/eco_close.tcl, flow/eco_trim.tcl.
source flow/route_repair.tcl

# Settings of the rounds
# The resizer's slew repair reads placement estimates, never the
# extraction: on the closing rounds of the top of e4d7979 a 315-um net into
# the four ranks read 226 ps estimated and 354 ps extracted at SS
# (place2284/Y), against Liberty's 320 ps. A slew margin of 15% repaired
# every such net there, with 75 buffers and resizes in place of 15.
set round_slew_margin 15
# Clock pins: the 60 ps of slew at TT on flop and latch clock pins is held
# at SS, which reads above TT on each of them on that top (86.7 against
# 84.5 ps at the worst, a wire-bound pin), less 10 ps; every other pin of
# the clock network to Liberty's 320 ps less the slew margin
set clock_sink_slew 50.0
set clock_pin_slew 272.0
set clock_wire_cell BUFx8_ASAP7_75t_SL
# Signal pins: the same 272 ps on the extraction, for what the resizer's
# estimate misses (repair_signal_wires)
set signal_pin_slew 272.0
set signal_wire_cell BUFx8_ASAP7_75t_R

# A hold repair sees setup only in its own mode and corner. On the top of
# 55ba71d the shift-mode trim round at FF put an HB4 (118 ps at SS) on the
# input host_res_ready, where functional setup at SS then missed by
# 115 ps. The functional round at SS writes every net whose driver has less
# setup slack there than the largest hold cell's delay at SS and a margin,
# and the later rounds of its set hold those nets (set_dont_touch), so
# that their hold repairs go off those paths.
set setup_guard 130.0

# Loads stage from at the corners, each corner a scene of its own, with
# the extraction of stage spef read into each corner ahead of the constraints
proc eco_round_load {from spef mode corners} {
  global out_dir macro_libs child_blocks platform_dir dont_use_cells top_routing_layer clock_layers
  read_views
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  foreach corner $corners {
    foreach lib [concat [std_cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach child $child_blocks {
      read_liberty -corner $corner build/$child/${child}_$corner.lib
    }
  }
  read_db $out_dir/$from.odb
  # Estimates first, so that a net which the extraction lacks (one that a
  # round makes, or that a trim round leaves out) has wires and not its
  # pins' load alone; the extraction then replaces them on every net it has
  set_wire_estimates
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$spef.spef
  }
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    source flow/shift_mode.tcl
    set ::open_clock_gates 1
    read_constraints $::env(SHIFT_SDC)
    lassign [hold_test_mode_off_clock_gates] gates held
    puts "eco_round: $gates clock gates open, test_mode held at $held other pins"
  } else {
    read_constraints $::env(SDC)
  }
  set_dont_use $dont_use_cells
  set_routing_layers -signal M2-$top_routing_layer -clock $clock_layers
}

# Pins of every signal net, and master and place of every instance, to
# find the nets that a round changed or whose pins moved
proc eco_round_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# Signal nets whose pins changed, and the nets of every instance that was
# resized or moved
proc eco_round_changed_nets {before} {
  lassign $before nets_before insts_before
  lassign [eco_round_snapshot] nets_after insts_after
  set block [ord::get_db_block]
  set changed [dict create]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  dict for {name place} $insts_after {
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  return [dict values $changed]
}

# The round: repairs given as a script, then legal placement with only the
# new and resized cells free, and new guides for the changed nets, whose
# wires come off. Writes stage name and returns the count of changed nets.
proc eco_round {name repairs} {
  set db_block [ord::get_db_block]
  set before [eco_round_snapshot]
  global_route -start_incremental

  # Cells are kept by name, since a repair may remove a buffer
  set locked {}
  foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  uplevel #0 $repairs

  # A resized cell may overlap its neighbours: it is freed to move, and
  # the locked cells around it stay
  set insts_before [lindex $before 1]
  set kept {}
  foreach inst_name $locked {
    set inst [$db_block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[lindex [dict get $insts_before $inst_name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    } else {
      lappend kept $inst
    }
  }
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the $name repairs: $message"
  }
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set changed [eco_round_changed_nets $before]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$name: [llength $changed] nets changed"
  global_route -end_incremental -allow_congestion
  save_stage $name
  return [llength $changed]
}

# Detailed route of every signal net that has guides but no wires, then the
# extraction; returns the count of such nets and of the router's violations
proc eco_round_route {name corners} {
  global out_dir report_dir
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      if {![llength [$net getGuides]]} {
        fail "[$net getName] has neither wires nor guides"
      }
      incr unrouted
    }
  }
  set drc_report $report_dir/${name}_drc.rpt
  file delete $drc_report
  if {$unrouted && [route_with_access_retries $drc_report $report_dir/${name}_route_messages.txt] < 0} {
    fail "$name: the detailed route of $unrouted nets stopped, see $report_dir/${name}_route_messages.txt"
  }
  set route_violations 0
  if {$unrouted} {
    set route_violations [reroute_violations $drc_report $report_dir/${name}_route_messages.txt 2]
  }
  # The database goes out before extraction, which drops the router's patches
  save_stage $name

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
  return [list $unrouted $route_violations]
}

# Clock wires
# A pin of the clock network whose slew on the extraction passes its limit
# hangs too far out on its wire: it gets a repeater of master halfway
# between the wire's driver and the pin, which takes that pin alone. Clock
# pins of flops and latches are held to sink_limit, every other pin in the
# clock network to pin_limit, both in ps at the round's corner. The
# memories' clock pins take the pin limit: each hangs on a BUFx4 of its own,
# so their slew follows that driver and reads about 1.5 times TT's at SS
# (64.9 against 43.5 ps on the top of e4d7979). Returns the count of
# repeaters.
proc repair_clock_wires {sink_limit pin_limit master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$driver_pin eq "NULL" || ![sta::is_clock $driver_pin]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set name [get_full_name $pin]
      set sink [expr {[dict exists $sinks $name] && ![[[$iterm getInst] getMaster] isBlock]}]
      set limit [expr {$sink ? $sink_limit : $pin_limit}]
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend far [list $pin $name $slew $limit $driver $iterm]
      }
    }
  }
  set added 0
  foreach entry $far {
    lassign $entry pin name slew limit driver iterm
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    incr added
    insert_buffer -buffer_cell $master -load_pins [list $pin] -location [list $x $y] \
      -buffer_name clock_wire_$added -net_name clock_wire_net
    puts [format "repair_clock_wires: %s at %.1f ps (at most %.1f), repeater at (%.1f, %.1f), now %.1f ps" \
      $name $slew $limit $x $y [get_property $pin slew_max]]
  }
  return $added
}

# Signal wires
# The resizer's slew repair reads placement estimates. A signal net whose
# slew on the extraction still passes limit ps at some of its input pins
# gets repeaters of master on the line from its driver to the middle of
# those pins, which the last repeater then drives alone: one repeater
# halfway for every limit ps of the worst slew beyond the first, at most
# three, evenly spaced. On the top of d0420ba a 173-um net on M2 and M3
# with 28 loads read 371 ps at SS after the closing and trim rounds, where
# the estimate had kept it under the repair's margin; a buffer at the
# loads alone left the long wire in front of it (396 ps at its input).
# Nets that a port drives start from the port. Returns the count of
# repeaters.
proc repair_signal_wires {limit master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [dict create]
  set origin [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lassign [$driver getAvgXY] found x0 y0
    } elseif {[$net getBTermCount] == 1} {
      set bterm [lindex [$net getBTerms] 0]
      if {[$bterm getIoType] ne "INPUT"} {
        continue
      }
      set driver_pin [sta::find_pin [$bterm getName]]
      set box [$bterm getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    if {$driver_pin eq "NULL" || [sta::is_clock $driver_pin]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        dict lappend far [$net getName] [list $pin $iterm $slew]
        dict set origin [$net getName] [list $x0 $y0]
      }
    }
  }
  set added 0
  dict for {name entries} $far {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    set worst 0.0
    foreach entry $entries {
      lassign $entry pin iterm slew
      lappend pins $pin
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set worst [expr {max($worst, $slew)}]
    }
    lassign [dict get $origin $name] x0 y0
    set x1 [expr {$sum_x / [llength $pins]}]
    set y1 [expr {$sum_y / [llength $pins]}]
    set count [expr {min(3, max(1, int(ceil($worst / $limit)) - 1))}]
    # From the far end back: each repeater drives the one after it
    # insert_buffer appends a number to the names it is given, so each
    # repeater is found as the driver of the loads that it took
    set loads $pins
    set load_iterm [lindex $entries 0 1]
    set places {}
    for {set i $count} {$i >= 1} {incr i -1} {
      set x [expr {($x0 + ($x1 - $x0) * $i / ($count + 1.0)) / $dbu}]
      set y [expr {($y0 + ($y1 - $y0) * $i / ($count + 1.0)) / $dbu}]
      incr added
      insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
        -buffer_name signal_wire_$added -net_name signal_wire_net
      set repeater [[[$load_iterm getNet] getFirstOutput] getInst]
      set load_iterm [$repeater findITerm A]
      set loads [list [sta::find_pin [$repeater getName]/A]]
      lappend places [format "(%.1f, %.1f)" $x $y]
    }
    puts [format "repair_signal_wires: %s, %d pins up to %.1f ps (at most %.1f), %d repeaters at %s" \
      $name [llength $pins] $worst $limit $count [join $places " "]]
  }
  return $added
}

# Setup guard
# Writes to file every signal net whose driver has under guard ps of setup
# slack in the session's mode and corner; returns their count
proc write_setup_guard {file guard} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    } elseif {[$net getBTermCount]} {
      set pin [sta::find_pin [[lindex [$net getBTerms] 0] getName]]
    } else {
      continue
    }
    if {$pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $guard} {
      lappend names [$net getName]
    }
  }
  set out [open $file.tmp w]
  puts $out [join $names \n]
  close $out
  file rename -force $file.tmp $file
  return [llength $names]
}

# Holds the nets that file names (dont_touch), skipping a net that a round
# has split or removed since, and returns the held nets; release_setup_guard
# frees them again before the database is written
proc read_setup_guard {file} {
  if {![file exists $file]} {
    fail "no setup guard $file"
  }
  set in [open $file]
  set names [split [string trim [read $in]] \n]
  close $in
  set block [ord::get_db_block]
  set held {}
  set missing 0
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "setup guard: [llength $held] nets held from $file, $missing gone since"
  return $held
}

proc release_setup_guard {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
