# Closing rounds on the routed database, one session each (flow/eco_round.tcl)
# The sessions of flow/eco.tcl repair on the extraction of the route stage
# and then route every wire again, clock nets too, so the clock arrivals
# and the port delays' reference registers that they repaired against move
# before sign-off. These rounds start from that routed layout and its
# extraction, and route only what they change. Each mode and corner gets a
# session of its own, since sign-off picks each corner's reference register
# alone:
#   eco_close_func_ss   functional mode at SS: clock wires, Liberty slew
#                       and capacitance, setup, hold; writes the setup guard
#   eco_close_func_ff   functional hold at FF
#   eco_close_shift_ff  shift-mode hold at FF
#   eco_close_shift_ss  shift-mode hold at SS
#   eco_close_route     the changed nets routed in detail, then extracted
# TT lies between SS and FF. The stage's name comes from make (STAGE).
source flow/openroad.tcl
source flow/summary.tcl
source flow/eco_round.tcl

set hold_repair {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}
# After the functional round at SS, hold repairs keep off the nets that
# had little setup slack there (setup_guard in flow/eco_round.tcl)
set guard_file \$out_dir/eco_close_setup_guard.txt
set guarded_hold_repair "
  set guard \[read_setup_guard $guard_file\]
  $hold_repair
  release_setup_guard \$guard"
set rounds [dict create \
  eco_close_func_ss [list eco func SS "
    repair_clock_wires \$clock_sink_slew \$clock_pin_slew \$clock_wire_cell
    repair_design -slew_margin \$round_slew_margin -max_utilization \$max_utilization
    repair_signal_wires \$signal_pin_slew \$signal_wire_cell
    repair_timing -setup -setup_margin \$setup_margin -skip_pin_swap -skip_gate_cloning -max_utilization \$max_utilization
    $hold_repair
    write_setup_guard $guard_file \$setup_guard"] \
  eco_close_func_ff [list eco_close_func_ss func FF $guarded_hold_repair] \
  eco_close_shift_ff [list eco_close_func_ff shift FF $guarded_hold_repair] \
  eco_close_shift_ss [list eco_close_shift_ff shift SS $guarded_hold_repair]]

set stage $::env(STAGE)
if {$stage eq "eco_close_route"} {
  set corners {SS FF}
  load_stage eco_close_shift_ss $corners
  lassign [eco_round_route $stage $corners] changed route_violations
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
} elseif {[dict exists $rounds $stage]} {
  lassign [dict get $rounds $stage] from mode corners repairs
  eco_round_load $from eco $mode $corners
  set changed [eco_round $stage $repairs]
  set route_violations 0
} else {
  fail "no closing round named $stage"
}

# Timing of the round's mode, on the extraction of the stage eco with the
# round's changed nets unannotated, or on the new extraction after the route
set report $report_dir/${stage}_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
write_summary $stage $corners [list changed_nets $changed route_violations $route_violations]
