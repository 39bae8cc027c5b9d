# Top level clock spine
# The steps follow the Clock tree windows of the specification:
#  1. hard clock pins (ranks, memories) off the test muxes' nets
#  2. test muxes beside their ports, clock gates sized up
#  3. a spine per rank clock along the channel, repeaters at fixed sites
#  4. taps: the rank pins, one above each memory column, one at each mux
#  5. the top's flop trees below the taps, from their sinks up
#  6. rank pins padded to the latest, tap trees delayed to the flop window
#  7. memory clock pins on taps of their own, ahead of their writers
#  8. leaves balanced and split
#  9. the scan side of each mux, so that shift mode stays balanced
#  10. routing classes: the spine alone keeps the clock layers
# Procedures are in flow/craton_ndp/clock_procs.tcl.
source flow/craton_ndp/clock_procs.tcl
set tree_clocks {core_clk cfg_clk host_clk dfi_clk0 dfi_clk1 dfi_clk2 dfi_clk3}
# Every arrival below is measured on the trees as built: with ideal clocks,
# as the constraints give them before the tree, the slews and wire delays
# of the clock nets are not those of the layout (a tap read 15.8 ps of slew
# where it had 98.8, and its flops 140 ps early)
set_propagated_clock [all_clocks]
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Settings, in ps and um
# A BUFx24 SLVT drives 90 um of M6 in about 42 ps and 118 um in about 54 ps
# on the placement estimate. Stages of at most 125 um reach rank 3's pin in
# three stages, not four, and brought the rank pins 20 ps earlier.
set spine_cell BUFx24_ASAP7_75t_SL
set spine_spacing 125.0
# The tree builder skips a net that one of its own buffer cells drives, so
# the taps are a cell that it doesn't use
set tap_cell BUFx12f_ASAP7_75t_SL
set pad_cell BUFx4_ASAP7_75t_L
set pin_window 10.0
# Clock gates: SLVT x5, each copy driving at most gate_cluster flops. ICGx4
# LVT copies of 16 flops came out at 41 to 44 ps of estimated slew, over
# the leaf limit below, and were split behind a second buffer.
set gate_cell ICGx5_ASAP7_75t_SL
set gate_cluster 12
# The trees below the taps (build_tap_tree): a leaf buffer drives at most
# leaf_fanout flops within leaf_span um (half the box's perimeter), as a
# gate copy does, and a level buffer at most level_fanout loads within
# level_span. Leaves wider than leaf_span came out over the leaf slew limit
# and were split again behind a second buffer.
set leaf_fanout 10
set leaf_span 50.0
set level_fanout 8
set level_span 120.0
set leaf_cell BUFx12_ASAP7_75t_SL
set level_cell BUFx16f_ASAP7_75t_SL
set tree_buffers 0
# The latest top flop of every tap tree, with the leaf window below it
set flop_target 340.0
set leaf_window 20
# Leaf balancing: the delay buffer is a BUFx24, which drives a whole leaf
# within the slew limit. Leaf drivers are weakened no further than BUFx10:
# BUFx8 leaves of 12 flops came out at 46 to 54 ps of estimated slew and
# were split behind a second buffer, which made them the latest leaves.
set leaf_delay_cell BUFx24_ASAP7_75t_SL
set leaf_rounds 8
set buffer_ladder {BUFx12 BUFx10}
# Leaves whose flops lie far apart are split: 40 ps of estimated slew at
# SS comes to about 60 ps at TT on routed wires
set leaf_slew_limit 40.0
set leaf_split_rounds 3
# Memory clock buffers lead the flops that write them
set memory_lead 35
# A memory clock pin loads its buffer with 25 fF: two a buffer. Three
# pins straight on a tap 90 um below them came to 535 ps of slew.
set memory_fanout 2
# The scan side of the muxes
set trunk_cell $spine_cell
set trunk_spacing $spine_spacing
set chain_cell BUFx4_ASAP7_75t_L
set trunk_buffers 0
set pad_buffers 0
set tap_delay_buffers 0
set scan_delay_buffers 0

# 1. Hard clock pins
# Each rank and memory clock pin hangs straight on the net of its clock's
# test mux. It is taken off before the trees are built and remembered with
# its clock: left on, the builder balances the flops against the ranks'
# internal latency.
set rank_pins {}
set memory_pins {}
foreach clock $tree_clocks {
  foreach net [mux_nets $clock] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[lsearch -exact $child_blocks [[$inst getMaster] getName]] >= 0} {
        dict set rank_pins $name [list $iterm $clock]
      } else {
        dict set memory_pins $name [list $iterm $clock]
      }
    }
  }
}
dict for {name entry} [dict merge $rank_pins $memory_pins] {
  [lindex $entry 0] disconnect
}

# 2. Test muxes and clock gates
# Each mux moves next to its functional clock port and becomes an SLVT x2,
# since the spine starts there; its scan_clk side has the 10-ns shift
# period to spare. Muxes stay fixed from here on. The clock gates become
# gate_cell, and each is copied once for each cluster of at most
# gate_cluster sinks, as in the partition, so that each copy drives its
# flops itself: with one gate and a tree below it, a tap's latest flops
# stood up to 190 ps below the tap.
set muxes {}
set core [$db_block getCoreArea]
foreach clock $tree_clocks {
  set port_box [[$db_block findBTerm $clock] getBBox]
  foreach net [mux_nets $clock] {
    set mux [[$net getFirstOutput] getInst]
    $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
    $mux setLocation \
      [expr {max([$core xMin], min([$port_box xMin], [$core xMax] - [[$mux getMaster] getWidth]))}] \
      [expr {max([$core yMin], min([$port_box yMin], [$core yMax] - [[$mux getMaster] getHeight]))}]
    lappend muxes $mux
  }
}
set gate_copies 0
set gate_names {}
foreach inst [$db_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    lappend gate_names [$inst getName]
  }
}
foreach name [lsort $gate_names] {
  incr gate_copies [copy_clock_gate [$db_block findInst $name] $gate_cluster]
}
detailed_placement
foreach mux $muxes {
  $mux setPlacementStatus FIRM
}

# 3. Spine
# The channel lies between the top of the partition row and the lowest
# memory above it. Each spine gets a row of its own there, and its
# repeaters stand at fixed sites every spine_spacing from its mux to its
# last tap. The rows lie in the bands that the M6 power straps leave free,
# two to a band: a repeater under a strap pair put its net's global-route
# guide in a row of 0.57-um cells that the straps fill on M6, and the
# detailed router then took 56.5 um of core_clk's spine to M4 and global
# route the whole of one dfi_clk2 spine net (runs/clock_spine.rst).
# The rank clocks' spines end at the farthest rank pin. core_clk has a
# second spine for the memory columns' taps, since their loads on the rank
# spine made its stages 55 ps instead of 40.
set channel_low 0.0
set channel_high [expr {[$core yMax] / double($dbu)}]
set partition_edges {}
foreach inst [$db_block getInsts] {
  if {[lsearch -exact $child_blocks [[$inst getMaster] getName]] >= 0} {
    set channel_low [expr {max($channel_low, [[$inst getBBox] yMax] / double($dbu))}]
    lappend partition_edges [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set partition_edges [lsort -real $partition_edges]
set columns {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $child_blocks [$master getName]] < 0} {
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) >= $channel_low} {
      set channel_high [expr {min($channel_high, [$box yMin] / double($dbu))}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set column 0
      foreach edge $partition_edges {
        if {$x >= $edge} {
          set column $edge
        }
      }
      dict lappend columns $column $x
    }
  }
}
set column_taps [lmap xs [dict values $columns] {mean $xs}]
set channel_middle [expr {($channel_low + $channel_high) / 2.0}]
puts [format "spine: channel %.2f to %.2f um" $channel_low $channel_high]

# Spines: name, clock, row and the x of their last tap
set spines {}
foreach {clock row} {core_clk 0 dfi_clk0 -2 dfi_clk1 2 dfi_clk2 -4 dfi_clk3 4} {
  set xs {}
  dict for {name entry} $rank_pins {
    lassign $entry iterm pin_clock
    if {$pin_clock eq $clock} {
      lappend xs [lindex [iterm_location $iterm] 0]
    }
  }
  if {![llength $xs]} {
    fail "no rank pin on $clock"
  }
  lappend spines [list $clock $clock $row [tcl::mathfunc::max {*}$xs]]
}
lappend spines [list core_clk_columns core_clk 1 [tcl::mathfunc::max {*}$column_taps]]

# Rows in the strap-free bands nearest the channel's middle, given to the
# spines in the order of their row numbers
set spine_rows [spine_rows [llength $spines] $clock_wire_layer [expr {$channel_low + 2.0}] [expr {$channel_high - 0.5}] $channel_middle]
set spine_y {}
foreach spine [lsort -integer -index 2 $spines] y $spine_rows {
  dict set spine_y [lindex $spine 0] $y
}
puts "spine: rows [join [lmap {name y} $spine_y {format "%s %.2f" $name $y}] {, }] um"

set spine_nets {}
set spine_cells {}
foreach spine $spines {
  lassign $spine name clock row end
  set mux_net [lindex [mux_nets $clock] 0]
  set start [lindex [iterm_location [$mux_net getFirstOutput]] 0]
  set y [dict get $spine_y $name]
  set segments [expr {max(1, int(ceil(($end - $start) / $spine_spacing)))}]
  set net $mux_net
  set sections {}
  for {set step 0} {$step < $segments} {incr step} {
    set x [expr {$start + $step * ($end - $start) / $segments}]
    set net [add_clock_buffer $spine_cell $net $x $y clock_spine_$name]
    lappend spine_cells [[$net getFirstOutput] getInst]
    lappend spine_nets [$net getName]
    lappend sections [list $x $net]
  }
  dict set spine_sections $name $sections
}
detailed_placement
foreach inst $spine_cells {
  $inst setPlacementStatus FIRM
}

# Spine net that passes over x
proc spine_net_at {spine x} {
  global spine_sections
  set found [lindex [dict get $spine_sections $spine] 0 1]
  foreach section [dict get $spine_sections $spine] {
    if {[lindex $section 0] <= $x} {
      set found [lindex $section 1]
    }
  }
  return $found
}

# 4. Taps
# Every rank pin hangs on a tap buffer in the channel above it, and the
# pads of step 6 go between the two. A spine net that reached a rank pin
# itself counted as a leaf net, which the estimate and the global router
# give the signal layers: its stages took 120 to 133 ps instead of 40. A
# tap buffer above each memory column feeds the core_clk flops nearest that
# column, and a tap at each mux feeds the rest of its clock's flops: for
# cfg_clk, host_clk and the dfi clocks, all of them.
dict for {name entry} $rank_pins {
  lassign $entry iterm clock
  set x [lindex [iterm_location $iterm] 0]
  $iterm connect [add_clock_buffer $tap_cell [spine_net_at $clock $x] $x [expr {$channel_low + 1.0}] clock_tap_$clock]
}

# Mux taps, then two taps for each memory column's core_clk flops, one for
# the lower half of the column and one for the upper, each at the middle of
# its flops. A single tap below each column put its latest flops up to
# 190 ps below it, four and five levels deep.
set taps {}
foreach clock $tree_clocks {
  set mux_net [lindex [mux_nets $clock] 0]
  lassign [iterm_location [$mux_net getFirstOutput]] x y
  dict set taps $clock [list [list $x $y [add_clock_buffer $tap_cell $mux_net $x $y clock_tap_$clock]]]
}
set column_middle [expr {($channel_high + [$core yMax] / double($dbu)) / 2.0}]
set groups {}
foreach net [mux_nets core_clk] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^clock_(spine|tap)_} [[$iterm getInst] getName]]} {
      continue
    }
    lassign [iterm_location $iterm] x y
    if {$x < [lindex $partition_edges 0]} {
      continue
    }
    set column 0
    foreach edge $partition_edges {
      if {$x >= $edge} {
        set column $edge
      }
    }
    dict lappend groups [list $column [expr {$y >= $column_middle}]] [list $x $y]
  }
}
# The tap buffer itself stands in the channel at the top of the spine rows,
# so that only its input pin loads the spine: standing at the middle of its
# flops, its input wire up into the column (70 um and more) made the
# columns' spine stages 50 ps for 90 um. Its flops are still assigned by the
# middle of their half column.
set column_tap_y [expr {$channel_middle + 1.08 * 5}]
foreach key [lsort [dict keys $groups]] {
  set points [dict get $groups $key]
  set x [mean [lmap point $points {lindex $point 0}]]
  set y [mean [lmap point $points {lindex $point 1}]]
  dict lappend taps core_clk [list $x $y [add_clock_buffer $tap_cell [spine_net_at core_clk_columns $x] $x $column_tap_y clock_tap_core_clk]]
}

# Flops and clock gates move from the mux nets to their nearest tap
set tap_nets {}
foreach clock $tree_clocks {
  set clock_taps [dict get $taps $clock]
  foreach net [mux_nets $clock] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp {^clock_(spine|tap)_} [$inst getName]]} {
        continue
      }
      lassign [iterm_location $iterm] x y
      set nearest [lindex [lsort -real -index 0 [lmap tap $clock_taps {
        list [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}] [lindex $tap 2]
      }]] 0 1]
      $iterm disconnect
      $iterm connect $nearest
    }
  }
}

# A tap that took no flop goes again
dict for {clock clock_taps} $taps {
  set kept {}
  foreach tap $clock_taps {
    set net [lindex $tap 2]
    if {[$net getITermCount] > 1} {
      lappend kept $tap
      lappend tap_nets [$net getName]
    } else {
      set buffer [[$net getFirstOutput] getInst]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  dict set taps $clock $kept
}
detailed_placement

# 5. The top's flop trees
# Each tap gets a tree of its own from its sinks up (build_tap_tree), so
# that no flop stands more than a leaf buffer or a gate copy below the
# level buffers. The tree builder, given the tap nets, built three to five
# levels under every tap, even above 25 sinks, and clustered the gate
# copies in fours below its leaf buffers: the latest flop of column 3 stood
# 188 ps below its tap.
set tree_levels {}
foreach net_name $tap_nets {
  dict set tree_levels $net_name [build_tap_tree [$db_block findNet $net_name]]
}
detailed_placement
estimate_parasitics -placement

# 6. Rank pins and tap trees
# In shift mode one scan_clk drives every spine, so all rank pins, of every
# clock, are padded to the latest one: a spine that arrives early against
# another turns each functional path between the two into a shift-mode
# hold miss inside a rank, where the top can't mend it. Then each tap tree
# is delayed at its tap until its latest flop comes within a step of the
# flop target.
set pin_target 0.0
dict for {name entry} $rank_pins {
  set pin_target [expr {max($pin_target, [pin_arrival [sta_pin [lindex $entry 0]]])}]
}
set pin_items {}
dict for {name entry} $rank_pins {
  set iterm [lindex $entry 0]
  lappend pin_items [list $name [list pin_arrival [sta_pin $iterm]] [list add_pad_delay $iterm]]
}
set pin_figures [delay_together pads [expr {$pin_target - $pin_window / 2.0}] 25.0 $pin_items]

set tap_items {}
foreach clock $tree_clocks {
  foreach tap [dict get $taps $clock] {
    set net [lindex $tap 2]
    lappend tap_items [list [$net getName] [list latest_below $net] [list add_tap_delay [[$net getFirstOutput] getInst]]]
  }
}
set tap_figures [delay_together "tap delay" $flop_target 25.0 $tap_items]

# 7. Memory clock pins
# The memory clock pins of each clock hang on taps of their own, one beside
# the flops' tap nearest them and on the same spine or mux net, each with a
# tree of its own (build_tap_tree) and delayed at the tap so that its
# latest pin leads the clock's latest flop by memory_lead. Hung on the
# flops' own nets, each through a buffer, their wires made the flops of
# those nets up to 100 ps later (host_clk) and 25 ps (core_clk).
set memory_groups {}
dict for {name entry} $memory_pins {
  lassign $entry iterm clock
  lassign [iterm_location $iterm] x y
  set nearest [lindex [lsort -real -index 0 [lmap tap [dict get $taps $clock] {
    list [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}] [lindex $tap 2]
  }]] 0 1]
  dict lappend memory_groups [list $clock [$nearest getName]] $iterm
  dict set memory_figures $name [list $iterm $clock]
}
set memory_items {}
set memory_tap_nets {}
dict for {key iterms} $memory_groups {
  lassign $key clock flop_tap
  set tap_buffer [[[$db_block findNet $flop_tap] getFirstOutput] getInst]
  set source [tap_source $tap_buffer]
  lassign [$tap_buffer getLocation] x y
  set net [add_clock_buffer $tap_cell $source [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] clock_memory_tap_$clock]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend memory_tap_nets [$net getName]
  dict set tree_levels [$net getName] [build_tap_tree $net $memory_fanout]
  lappend memory_items [list [$net getName] [list latest_memory_below $net] [list add_tap_delay [[$net getFirstOutput] getInst]]]
}
detailed_placement
estimate_parasitics -placement
set memory_targets {}
foreach clock [lsort -unique [lmap key [dict keys $memory_groups] {lindex $key 0}]] {
  dict set memory_targets $clock [expr {[latest_flop $clock] - $memory_lead}]
}
set memory_tap_figures {}
foreach clock [dict keys $memory_targets] {
  set items {}
  foreach item $memory_items {
    if {[string match clock_memory_tap_${clock}_net_* [lindex $item 0]]} {
      lappend items $item
    }
  }
  set memory_tap_figures [dict merge $memory_tap_figures [delay_together "memory tap delay $clock" [dict get $memory_targets $clock] 25.0 $items]]
}

# 8. Leaves
# Leaves balanced, then slew repair and legal places, then long leaves
# split and the leaves balanced once more, so that the leaf delay after the
# port budgets starts from a settled tree
foreach clock $tree_clocks {
  balance_leaves $clock $leaf_window $leaf_delay_cell $leaf_rounds
}
repair_design
detailed_placement
estimate_parasitics -placement
set split_buffers 0
for {set round 1} {$round <= $leaf_split_rounds} {incr round} {
  set added 0
  foreach clock $tree_clocks {
    incr added [split_long_leaves $clock $leaf_slew_limit $leaf_delay_cell]
  }
  if {!$added} {
    break
  }
  incr split_buffers $added
  detailed_placement
  estimate_parasitics -placement
}
foreach clock $tree_clocks {
  balance_leaves $clock $leaf_window $leaf_delay_cell $leaf_rounds
}
detailed_placement
estimate_parasitics -placement

# 9. Scan side
# In shift mode scan_clk reaches every tree through its mux. The scan net
# is a net that two or more muxes share and that leads back to the scan_clk
# port: the muxes' select net, from test_mode, is shared too. The muxes of
# the west edge stand together, and host_clk's on the north edge gets
# repeaters along the way. Then the flops of each tree are listed in the
# functional mode, scan_clk is freed and test_mode held at 1, and a probe
# clock on scan_clk gives each tree's latest flop in shift mode. Each tree
# early on the latest gets buffers on its mux's scan input, which only
# scan_clk passes. The functional case analysis is then restored.
set mux_net_count {}
foreach mux $muxes {
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict incr mux_net_count [[$iterm getNet] getName]
    }
  }
}
set scan_nets {}
dict for {name count} $mux_net_count {
  if {$count >= 2 && [reaches_port [$db_block findNet $name] scan_clk]} {
    lappend scan_nets $name
  }
}
if {![llength $scan_nets]} {
  fail "no net feeds two test muxes: the scan_clk side wasn't found"
}
set scan_inputs {}
foreach net_name $scan_nets {
  set scan_net [$db_block findNet $net_name]
  set from [iterm_location [$scan_net getFirstOutput]]
  foreach iterm [$scan_net getITerms] {
    if {[lsearch -exact $muxes [$iterm getInst]] < 0} {
      continue
    }
    set to [iterm_location $iterm]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$length > $trunk_spacing} {
      $iterm disconnect
      $iterm connect [repeat_clock $scan_net $from $to 0]
    }
    dict set scan_inputs [[$iterm getInst] getName] $iterm
  }
}
detailed_placement
estimate_parasitics -placement

set tree_flops {}
foreach clock $tree_clocks {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  set net [lindex [mux_nets $clock] 0]
  set mux [[$net getFirstOutput] getInst]
  if {![llength $pins] || ![dict exists $scan_inputs [$mux getName]]} {
    fail "the tree of $clock has no flops or its test mux no scan input"
  }
  dict set tree_flops $clock [list [dict get $scan_inputs [$mux getName]] $pins]
}
unset_case_analysis [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement
set shift_target 0.0
dict for {clock entry} $tree_flops {
  set shift_target [expr {max($shift_target, [shift_latest [lindex $entry 1]])}]
}
set scan_figures {}
dict for {clock entry} $tree_flops {
  lassign $entry iterm pins
  lassign [delay_in_rounds "scan side delay $clock" $shift_target 25.0 \
    [list shift_latest $pins] [list add_scan_delay $clock $iterm]] before arrival
  lappend scan_figures [format "%s %.1f to %.1f ps" $clock $before $arrival]
}
set_case_analysis 0 [get_ports {scan_clk test_mode}]
foreach mux $muxes {
  $mux setPlacementStatus PLACED
}

# 10. Routing classes
# The global router gives the clock layers to every clock net that drives
# no flop. The tree builder's levels, the taps' and pads' nets and the scan
# side take the signal layers instead, so that the spine alone runs on M6
# and M7: with every such net on those layers, global routing did not
# converge. The nets from the spine to the rank pins stay clock nets.
set spine_names [concat $spine_nets [lmap entry [dict values $rank_pins] {[[lindex $entry 0] getNet] getName}] $tap_nets $memory_tap_nets]
foreach net [$db_block getNets] {
  if {[string match clock_level_net_* [$net getName]]} {
    lappend spine_names [$net getName]
  }
}
set signal_class 0
foreach net [$db_block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getBTermCount] == 0 && [$net getFirstOutput] ne "NULL"
      && [lsearch -exact $spine_names [$net getName]] < 0} {
    $net setSigType SIGNAL
    incr signal_class
  }
}
estimate_parasitics -placement

# Report of the spine, taps and memory pins
set report [open $report_dir/cts_spine.txt w]
puts $report [format "%d clock gates, %d copies" [llength $gate_names] $gate_copies]
puts $report [format "channel %.2f to %.2f um, %d spine repeaters, %d pads, %d tap delay buffers, %d scan side delay buffers, %d leaf split buffers, %d nets in the signal class" \
  $channel_low $channel_high [llength $spine_cells] $pad_buffers $tap_delay_buffers $scan_delay_buffers $split_buffers $signal_class]
puts $report [format "%d buffers in the trees below the taps; levels by tap: %s" $tree_buffers $tree_levels]
puts $report [format "rank pins padded to %.1f ps (window %.1f ps)" $pin_target $pin_window]
dict for {name figures} $pin_figures {
  puts $report [format "  %-28s %.1f ps before the pads, %.1f ps after, now %.1f ps" $name {*}$figures \
    [pin_arrival [sta_pin [lindex [dict get $rank_pins $name] 0]]]]
}
puts $report [format "tap trees delayed to a latest flop of %.1f ps" $flop_target]
dict for {name figures} $tap_figures {
  puts $report [format "  %-28s %.1f ps before, %.1f ps after, now %.1f ps" $name {*}$figures [latest_below [$db_block findNet $name]]]
}
puts $report "memory taps delayed to lead each clock's latest flop by $memory_lead ps"
dict for {name figures} $memory_tap_figures {
  puts $report [format "  %-36s %.1f ps before, %.1f ps after, now %.1f ps" $name {*}$figures [latest_memory_below [$db_block findNet $name]]]
}
puts $report "shift-mode latest flop by tree at SS, before and after the scan side delay (target [format %.1f $shift_target] ps): [join $scan_figures {; }]"
puts $report [format "%-60s %-9s %8s %8s %8s" "memory clock pin" clock writers pin lead]
set flop_arrivals {}
dict for {name figures} $memory_figures {
  lassign $figures iterm clock
  if {![dict exists $flop_arrivals $clock]} {
    dict set flop_arrivals $clock [flop_arrivals $clock]
  }
  set writers [mean [writer_arrivals [$iterm getInst] $iterm [dict get $flop_arrivals $clock]]]
  set arrival [pin_arrival [sta_pin $iterm]]
  puts $report [format "%-60s %-9s %8.1f %8.1f %8.1f" $name $clock $writers $arrival [expr {$writers - $arrival}]]
}
close $report
