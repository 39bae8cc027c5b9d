# Top level clock trees
# The steps follow the Clock tree windows of the specification:
#  1. hard clock pins (ranks, memories) off the test muxes' nets
#  2. test muxes to their ports, clock gates sized up
#  3. the top's own flop trees, by the tree builder
#  4. a trunk per clock to the rank pins, and the scan clock to the muxes
#  5. the trunks made equal, then targets for the flop trees
#  6. memory clock pins hung ahead of their writers
#  7. flop trees delayed to their targets, leaves balanced
#  8. the scan side of each mux delayed so that shift mode stays balanced
# Procedures are in flow/craton_ndp/clock_procs.tcl.
source flow/craton_ndp/clock_procs.tcl
set tree_clocks {core_clk cfg_clk host_clk dfi_clk0 dfi_clk1 dfi_clk2 dfi_clk3}
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Settings
# Lead of the memory clock pins on their writers at SS in ps
set memory_lead 35
# Leaf balancing: the delay buffer drives the whole leaf that the tree
# builder's BUFx24 drove, so it is the same cell. A BUFx8 there added the
# same delay at any load of up to 20 flops, but left 88 flop clock pins at
# 98 to 185 ps of slew at TT on the routed top of 5f93357, against 60 ps,
# and a BUFx4 added up to 72 ps and overshot. Leaf drivers are weakened no
# further than BUFx8, since weaker ones broke the clock pin slew at TT (311
# pins in the first whole run).
set leaf_window 20
set leaf_delay_cell BUFx24_ASAP7_75t_SL
set leaf_rounds 8
set buffer_ladder {BUFx12 BUFx10 BUFx8}
# Leaves whose flops lie far apart are split: 40 ps of estimated slew at SS
# on M5 comes to about 60 ps at TT on the routed wires, which the router
# puts mostly on M4 (runs of the lockup latches' and reset synchronizers'
# leaves across 190 um read 210 ps at TT)
set leaf_slew_limit 40.0
set leaf_split_rounds 3
# Trunk repeaters, and the delay buffers of the trunks, roots and scan side
set trunk_cell BUFx24_ASAP7_75t_SL
set trunk_spacing 100.0
set trunk_delay_cell BUFx4_ASAP7_75t_L
set chain_cell BUFx4_ASAP7_75t_L
# Memory clock buffers, their delay and the wire delay per um for ranking
set memory_cell BUFx4_ASAP7_75t_L
set memory_buffer_delay 25.0
set wire_delay 0.5
# No flop target passes the top's 350-ps insertion cap, less half a leaf
# window
set insertion_cap 350.0
set trunk_buffers 0
set trunk_delay_buffers 0
set chain_buffers 0
set scan_delay_buffers 0

# 1. Hard clock pins
# Each rank and memory clock pin hangs straight on the net of its clock's
# test mux. It is taken off before the tree is built and remembered with
# its clock and net: left on, the builder puts the hard pins on a macro
# tree and balances the flops against the ranks' internal latency, past
# the insertion cap.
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
        dict set rank_pins $name [list $iterm $clock $net]
      } else {
        dict set memory_pins $name [list $iterm $clock $net]
      }
    }
  }
}
dict for {name entry} [dict merge $rank_pins $memory_pins] {
  [lindex $entry 0] disconnect
}
# 2. Test muxes and clock gates
# Each mux moves next to its functional clock port and becomes an SLVT x2,
# since the tree starts there; its scan_clk side has the 10-ns shift period
# to spare. The clock gates become ICGx4 LVT: the x1 spent 95 ps at SS
# driving its gated tree. The muxes are held in place while the builder
# runs, since it moves copies of a cell to its sinks, and a copied mux would
# put the port's long wire ahead of the whole tree.
set muxes {}
foreach clock $tree_clocks {
  set port_box [[$db_block findBTerm $clock] getBBox]
  set core [$db_block getCoreArea]
  foreach net [mux_nets $clock] {
    set mux [[$net getFirstOutput] getInst]
    $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
    $mux setLocation \
      [expr {max([$core xMin], min([$port_box xMin], [$core xMax] - [[$mux getMaster] getWidth]))}] \
      [expr {max([$core yMin], min([$port_box yMin], [$core yMax] - [[$mux getMaster] getHeight]))}]
    lappend muxes $mux
  }
}
foreach inst [$db_block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}
detailed_placement
foreach mux $muxes {
  $mux setPlacementStatus FIRM
}

# 3. The top's flop trees
# The trees span 500 um, so the larger buffers and clusters of 20 save a
# level over the partition's settings, and a repeater every 80 um keeps
# long branches off one driver (one BUFx24 with 17 leaf buffers across the
# die took 113 ps).
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 80 \
  -balance_levels \
  -repair_clock_nets
foreach mux $muxes {
  $mux setPlacementStatus PLACED
}
estimate_parasitics -placement

# 4. Rank trunks and the scan clock to the muxes
# A trunk runs from the clock's test mux to the middle of its rank pins,
# with a repeater every 100 um, and halves at the middle of each group of
# pins until one pin is left, which gets a buffer of its own. Equal halves
# give equal arrivals.
#
# In shift mode scan_clk reaches every tree through its mux, so the scan
# side of each mux gets as many repeaters as the farthest one: along the
# way for a mux far from the scan_clk gate, stacked at the gate for a near
# one. The scan net is a net that two or more muxes share and that leads
# back to the scan_clk port: the muxes' select net, from test_mode, is
# shared too, and taken for a scan net it put the ranks' dfi_clk pins
# 260 ps ahead of their core_clk pins in shift mode.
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
set scan_figures {}
set scan_inputs {}
foreach net_name $scan_nets {
  set scan_net [$db_block findNet $net_name]
  set from [iterm_location [$scan_net getFirstOutput]]
  set mux_inputs {}
  foreach iterm [$scan_net getITerms] {
    if {[lsearch -exact $muxes [$iterm getInst]] >= 0} {
      set to [iterm_location $iterm]
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      lappend mux_inputs [list $iterm $to [expr {max(0, int(ceil($length / $trunk_spacing)) - 1)}]]
    }
  }
  set repeats [tcl::mathfunc::max 0 {*}[lmap input $mux_inputs {lindex $input 2}]]
  foreach input $mux_inputs {
    lassign $input iterm to own
    $iterm disconnect
    set net [expr {$own > 0 ? [repeat_clock $scan_net $from $to 0] : $scan_net}]
    for {set extra $own} {$extra < $repeats} {incr extra} {
      set net [add_clock_buffer $trunk_cell $net {*}$from]
    }
    $iterm connect $net
    dict set scan_inputs [[$iterm getInst] getName] $iterm
    lappend scan_figures "[[$iterm getInst] getName] $own along, [expr {$repeats - $own}] at the gate"
  }
}

set trunk_roots {}
foreach clock $tree_clocks {
  set iterms {}
  dict for {name entry} $rank_pins {
    lassign $entry iterm pin_clock net
    if {$pin_clock eq $clock} {
      lappend iterms $iterm
      set root $net
    }
  }
  if {[llength $iterms]} {
    set driver [$root getFirstOutput]
    set first [add_clock_buffer $trunk_cell $root {*}[iterm_location $driver]]
    build_trunk $first [iterm_location $driver] $iterms
    dict set trunk_roots $clock [[$first getFirstOutput] getInst]
  }
}
estimate_parasitics -placement

# 5. Trunk delay and flop targets
# In shift mode one scan_clk drives every tree, so a trunk that arrives
# early against another turns each functional path between the two into a
# shift-mode hold miss, inside a rank too, where the top can't mend it.
# Each trunk that arrives early on the latest gets buffers at its root, in
# front of its first repeater, about 25 ps each.
set pin_target 0.0
dict for {clock first_buffer} $trunk_roots {
  set pin_target [expr {max($pin_target, [mean [rank_pin_arrivals $clock]])}]
}
set trunk_figures {}
dict for {clock first_buffer} $trunk_roots {
  dict set trunk_figures $clock [delay_in_rounds "trunk delay $clock" $pin_target 25.0 \
    [list rank_pin_mean $clock] [list add_trunk_delay $clock $first_buffer]]
}

# Each tree follows the mean of its ranks' flops, from the rank pins and
# the views' internal latency. cfg_clk launches the cfg_ port into the
# ranks' core_clk flops, so it takes core_clk's target; host_clk meets no
# rank pin but is scan_clk in shift mode like the others, so it takes
# core_clk's target too (left at its own, the shift-mode ECO needed 3,615
# hold buffers). No target passes the insertion cap.
dict for {clock first_buffer} $trunk_roots {
  set arrivals [rank_pin_arrivals $clock]
  set latencies {}
  dict for {name entry} $rank_pins {
    lassign $entry iterm pin_clock
    if {$pin_clock eq $clock} {
      lappend latencies [view_latency [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    }
  }
  set rank_mean [expr {[mean $arrivals] + [mean $latencies]}]
  set target [expr {$rank_mean + $leaf_window / 2.0}]
  dict set flop_targets $clock $target
  dict set rank_figures $clock [list $arrivals $rank_mean $target]
}

if {[dict exists $flop_targets core_clk]} {
  dict set flop_targets cfg_clk [dict get $flop_targets core_clk]
  dict set flop_targets host_clk [dict get $flop_targets core_clk]
}
dict for {clock target} $flop_targets {
  dict set flop_targets $clock [expr {min($target, $insertion_cap - $leaf_window / 2.0)}]
}

# 6. Memory clock pins
# Each memory clock pin gets a BUFx4 of its own beside it, fed from a net
# of its clock's ungated tree, so that its load doesn't slow the flops on
# that net. The memory leads the flops that feed its inputs by the lead.
# Nets are ranked by how far their arrival, plus the buffer and the wire
# to it, misses that target; the pin's arrival is measured for the best
# six and the best is kept. The pins are hung before the flop and leaf
# delay, whose measurements then count the memories' load.
set memory_figures {}
set flop_arrivals {}
dict for {name entry} $memory_pins {
  lassign $entry iterm clock
  set inst [$iterm getInst]
  if {![dict exists $flop_arrivals $clock]} {
    dict set flop_arrivals $clock [flop_arrivals $clock]
  }
  set writers [writer_arrivals $inst $iterm [dict get $flop_arrivals $clock]]
  if {![llength $writers]} {
    fail "no $clock flop feeds $name"
  }
  set target [expr {[latest_flop $clock] - $leaf_window / 2.0 - $memory_lead}]

  set location [iterm_location $iterm]
  incr trunk_buffers
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $memory_cell] clock_memory_$trunk_buffers]
  $buffer setLocation {*}[lmap coordinate $location {expr {round($coordinate * $dbu)}}]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $db_block clock_memory_net_$trunk_buffers]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set buffer_input [$buffer findITerm A]

  set candidates {}
  foreach net_name [tree_nets $clock] {
    set driver [[$db_block findNet $net_name] getFirstOutput]
    set arrival [pin_arrival [sta_pin $driver]]
    if {$arrival eq ""} {
      continue
    }
    lassign [iterm_location $driver] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    lappend candidates [list $net_name [expr {abs($target - $memory_buffer_delay - $wire_delay * $distance - $arrival)}]]
  }
  if {![llength $candidates]} {
    fail "no net of the $clock tree for $name"
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 5] {
    set net [$db_block findNet [lindex $candidate 0]]
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival [sta_pin $iterm]]
    $buffer_input disconnect
    if {$arrival ne "" && (![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target))} {
      set best [list $net $arrival]
    }
  }
  if {![llength $best]} {
    fail "$clock doesn't reach $name"
  }
  $buffer_input connect [lindex $best 0]
  dict set memory_figures $name [list $iterm $clock]
}
estimate_parasitics -placement

# 7. Flop delay and leaf balance
# Each flop tree is delayed at its root, in front of the tree builder's
# first buffers, until its latest flop comes within a step of the target.
# The first buffer also unloads the mux, so a round of one doesn't count.
# Slew repair and legal places follow, then the leaves once more, so that
# the leaf delay after the port budgets starts from a settled tree.
set flop_figures {}
dict for {clock target} $flop_targets {
  dict set flop_figures $clock [delay_in_rounds "root delay $clock" $target 30.0 \
    [list latest_flop $clock] [list add_root_delay $clock] 0]
}

foreach clock $tree_clocks {
  balance_leaves $clock $leaf_window $leaf_delay_cell $leaf_rounds
}
estimate_parasitics -placement

# Settle
# Slew repair and legal places, then the leaves once more, so that the
# leaf delay after the port budgets starts from a settled tree
repair_design
detailed_placement
foreach clock $tree_clocks {
  balance_leaves $clock $leaf_window $leaf_delay_cell $leaf_rounds
}
detailed_placement
estimate_parasitics -placement

# Long leaves split, then balanced again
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

# 8. Scan side delay
# Equal repeater counts still left the host_clk mux 125 ps behind the
# others at FF in shift mode. The flops of each tree are listed in the
# functional mode; then scan_clk is freed and test_mode held at 1, so the
# muxes pass scan_clk alone, and a probe clock on scan_clk gives each
# tree's latest flop in shift mode. Each tree early on the latest gets
# buffers on its mux's scan input, which only scan_clk passes. The
# functional case analysis is then restored, which holds the probe clock
# constant for the rest of the session.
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
set scan_figures_after {}
dict for {clock entry} $tree_flops {
  lassign $entry iterm pins
  lassign [delay_in_rounds "scan side delay $clock" $shift_target 25.0 \
    [list shift_latest $pins] [list add_scan_delay $clock $iterm]] before arrival
  lappend scan_figures_after [format "%s %.1f to %.1f ps" $clock $before $arrival]
}
set_case_analysis 0 [get_ports {scan_clk test_mode}]
estimate_parasitics -placement

# Report of the hard pins and targets
set report [open $report_dir/cts_hard_pins.txt w]
dict for {clock figures} $rank_figures {
  lassign $figures arrivals rank_mean target
  puts $report [format "%-9s rank pins %s ps, spread %.1f ps, rank flops at %.1f ps, top flop target %.1f ps" $clock \
    [join [lmap arrival $arrivals {format %.1f $arrival}] " "] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $rank_mean $target]
}
dict for {clock figures} $flop_figures {
  puts $report [format "%-9s latest flop %.1f ps before the root delay, %.1f ps after" $clock {*}$figures]
}
dict for {clock figures} $trunk_figures {
  puts $report [format "%-9s rank pins at %.1f ps before the trunk delay, %.1f ps after, target %.1f ps" $clock {*}$figures $pin_target]
}
puts $report "scan_clk repeaters to each test mux: [join $scan_figures {; }]"
puts $report [format "shift-mode latest flop by tree at SS, before and after the scan side delay (target %.1f ps): %s" $shift_target [join $scan_figures_after {; }]]
puts $report [format "%d trunk buffers, %d trunk delay buffers, %d root delay buffers, %d scan side delay buffers, %d leaf split buffers" \
  $trunk_buffers $trunk_delay_buffers $chain_buffers $scan_delay_buffers $split_buffers]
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
