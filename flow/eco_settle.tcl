# Closing rounds after the clock ECO, one session each (flow/eco_round.tcl)
# The clock ECO (flow/eco_clock.tcl) moves the rank pins, the top's trees
# and the scan side, and takes the hold cells off the DFI read data, on a
# layout whose timing the closing and trim rounds had repaired. These
# rounds repair it again against the moved clocks, on the clock ECO's
# extraction, as the closing rounds do (flow/eco_close.tcl):
#   eco_settle_func_ss   functional mode at SS: clock wires, Liberty slew
#                        and capacitance, setup, hold; writes the setup guard
#   eco_settle_func_ff   functional hold at FF
#   eco_settle_shift_ff  shift-mode hold at FF
#   eco_settle_shift_ss  shift-mode hold at SS
#   eco_settle_route     the changed nets routed in detail, then extracted
# The stage's name comes from make (STAGE).
source flow/openroad.tcl
source flow/summary.tcl
source flow/eco_round.tcl

set hold_repair {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}
set guard_file \$out_dir/eco_settle_setup_guard.txt
set guarded_hold_repair "
  set guard \[read_setup_guard $guard_file\]
  $hold_repair
  release_setup_guard \$guard"
set rounds [dict create \
  eco_settle_func_ss [list eco_clock_2 func SS "
    repair_clock_wires \$clock_sink_slew \$clock_pin_slew \$clock_wire_cell
    repair_design -slew_margin \$round_slew_margin -max_utilization \$max_utilization
    repair_signal_wires \$signal_pin_slew \$signal_wire_cell
    repair_timing -setup -setup_margin \$setup_margin -skip_pin_swap -skip_gate_cloning -max_utilization \$max_utilization
    $hold_repair
    write_setup_guard $guard_file \$setup_guard"] \
  eco_settle_func_ff [list eco_settle_func_ss func FF $guarded_hold_repair] \
  eco_settle_shift_ff [list eco_settle_func_ff shift FF $guarded_hold_repair] \
  eco_settle_shift_ss [list eco_settle_shift_ff shift SS $guarded_hold_repair]]

set stage $::env(STAGE)
if {$stage eq "eco_settle_route"} {
  set corners {SS FF}
  load_stage eco_settle_shift_ss $corners
  lassign [eco_round_route $stage $corners] changed route_violations
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
} elseif {[dict exists $rounds $stage]} {
  lassign [dict get $rounds $stage] from mode corners repairs
  eco_round_load $from eco_clock_2 $mode $corners
  set changed [eco_round $stage $repairs]
  set route_violations 0
} else {
  fail "no settling round named $stage"
}

set report $report_dir/${stage}_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
write_summary $stage $corners [list changed_nets $changed route_violations $route_violations]
