# Last repairs on the routed database, third session: shift mode at SS and
# FF together, then the wires
# Hold is repaired in shift mode, which the earlier stages never read:
# there a port that feeds a synchronizer's first stage has a zero minimum
# input delay. Cells already placed are locked, so only the new buffers
# move. The nets that this session or an earlier one (flow/eco_func.tcl,
# flow/eco_shift_ff.tcl) changed are routed again.
source flow/openroad.tcl
source flow/route_repair.tcl
source flow/eco_round.tcl
source flow/summary.tcl
set corners {SS FF}
load_stage eco_shift_ff $corners

# The extraction goes in ahead of the SDC, as at sign-off, so that the port
# delays' reference register is chosen on the routed arrivals, and the
# clock gates pass the clock as at sign-off (flow/shift_mode.tcl)
foreach corner $corners {
  read_spef -corner $corner $out_dir/route.spef
}
set ::clock_tree_built 1
source flow/shift_mode.tcl
set ::open_clock_gates 1
read_constraints $::env(SHIFT_SDC)
lassign [hold_test_mode_off_clock_gates] gates held
puts "eco: $gates clock gates open, test_mode held at $held other pins"
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock $clock_layers
global_route -start_incremental

# Pins of every net before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set db_block [ord::get_db_block]
set pins_before [dict create]
foreach net [$db_block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set locked {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Shift-mode hold
# The repair reads the routed layout's extraction, as the functional
# session does. The first session's new buffers and the nets that they
# split keep their extracted or pin loads until the reroute below, and
# the extracted report at the end judges the result. On placement
# estimates the top's host_clk flops stood 72 ps later at FF than on the
# extraction, so the repair saw host_ack_timer[2] 74.3 ps short where it
# had 16.4 ps to spare, and its 456 buffers put the functional setup of
# host_clk and of the rank-to-host maximum delay 150 ps short.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# Slew on the extraction
# The earlier stages repair slew on placement estimates. On the partition of
# c02af53 sign-off read 343 ps at SS on the SE pins of the first flush
# column's clock-gate copies, against 320, so in the partition signal pins
# over the rounds' limit on this session's extraction get repeaters toward
# their loads. The top does this in its closing rounds (flow/eco_close.tcl).
set wire_repeaters 0
if {$design eq "ndp_rank"} {
  set wire_repeaters [repair_signal_wires $signal_pin_slew $signal_wire_cell]
  puts "eco: $wire_repeaters repeaters on long signal wires"
}

detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after the repairs: $message"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Wires
# The changed nets of this session get new guides, as those of the two
# earlier sessions did, and every net without wires is routed in detail.
# Routing only those nets has stopped at pins of untouched cells that had
# lost every access point (DRT-1231): the nets of those cells are then
# routed again (route_with_access_retries), and only if that fails three
# times is every signal wire routed again, globally and in detail, with the
# global-route stage's settings.
set changed 0
foreach net [$db_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}
      && !([dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [net_pins $net])} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
global_route -end_incremental -allow_congestion

# Counts of the two earlier sessions (flow/eco_func.tcl, flow/eco_shift_ff.tcl)
set earlier 0
foreach name {eco_func eco_shift_ff} {
  set file [open $out_dir/${name}_changes.txt]
  set count [string trim [read $file]]
  close $file
  if {![string is integer -strict $count]} {
    fail "${name}_changes.txt holds no count: $count"
  }
  incr earlier $count
}
set rerouted [expr {$changed + $earlier}]
puts "eco: $changed nets changed here, $earlier in the earlier sessions"

set unrouted 0
foreach net [$db_block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    if {![llength [$net getGuides]]} {
      fail "[$net getName] has neither wires nor guides"
    }
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"
proc reroute_every_wire {drc_report} {
  global db_block top_routing_layer
  foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  global_route -allow_congestion -verbose
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 1 -verbose 1
}
set full_reroute 0
set access_retries 0
set drc_report $report_dir/route_drc.rpt
if {$unrouted > 0} {
  set drc_report $report_dir/eco_drc.rpt
  set access_retries [route_with_access_retries $drc_report $report_dir/eco_route_messages.txt]
  set routed [expr {$access_retries >= 0}]
  if {!$routed} {
    puts "eco: routing the changed nets stopped, every signal wire is routed again"
    set full_reroute 1
    reroute_every_wire $drc_report
  }
}
# Violations left by the route of this session: their nets are routed
# again. The full reroute of 3c7faff's partition left 37, between the
# clock trees' root nets and the rails on M1 and M2. Where two such rounds
# leave violations, every signal wire is routed again: on the top of
# 4df3676 an access retry left 1,091 in the north strip, and both rounds
# left the same 1,091.
set route_violations 0
if {$unrouted > 0} {
  set route_violations [reroute_violations $drc_report $report_dir/eco_route_messages.txt 2]
  if {$route_violations > 0 && !$full_reroute} {
    puts "eco: $route_violations violations left, every signal wire is routed again"
    set full_reroute 1
    reroute_every_wire $drc_report
    set route_violations [reroute_violations $drc_report $report_dir/eco_route_messages.txt 2]
  }
} elseif {[file exists $drc_report]} {
  set file [open $drc_report]
  set route_violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}

# The database goes out before extraction, which drops the router's patches
save_stage eco

# Shift-mode timing on the extracted layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}
set report $report_dir/eco_shift_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded >> $report
write_summary eco_shift $corners [list changed_nets $rerouted unrouted_nets $unrouted access_retries $access_retries full_reroute $full_reroute route_violations $route_violations wire_repeaters $wire_repeaters]
