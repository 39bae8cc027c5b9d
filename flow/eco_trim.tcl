# Trim rounds after the closing rounds, one session each
# The closing rounds (flow/eco_close.tcl) read the eco stage's extraction,
# in which a net that an earlier round split still carries its old wire:
# on the top of 6d32f7c a flop output that the SS round had buffered kept
# 26.9 fF in the FF round, for 1.96 fF once routed, so the FF round read
# 55.5 ps of hold at an SRAM's write data where the routed layout has
# -9.6 ps. These rounds start from the routed and extracted closing rounds
# and take the nets that each earlier round changed out of the extraction
# that the next reads, so those nets are read on placement estimates:
#   eco_trim_func_ss   functional mode at SS: clock wires, slew, setup, hold;
#                      writes the setup guard
#   eco_trim_func_ff   functional hold at FF
#   eco_trim_shift_ff  shift-mode hold at FF
#   eco_trim_shift_ss  shift-mode hold at SS
#   eco_trim_route     the changed nets routed in detail, then extracted
# The stage's name comes from make (STAGE).
source flow/openroad.tcl
source flow/summary.tcl
source flow/eco_round.tcl

set order {eco_trim_func_ss eco_trim_func_ff eco_trim_shift_ff eco_trim_shift_ss}
set hold_repair {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}
# After the functional round at SS, hold repairs keep off the nets that
# had little setup slack there (setup_guard in flow/eco_round.tcl)
set guard_file \$out_dir/eco_trim_setup_guard.txt
set guarded_hold_repair "
  set guard \[read_setup_guard $guard_file\]
  $hold_repair
  release_setup_guard \$guard"
set rounds [dict create \
  eco_trim_func_ss [list eco_close_route func SS "
    repair_clock_wires \$clock_sink_slew \$clock_pin_slew \$clock_wire_cell
    repair_design -slew_margin \$round_slew_margin -max_utilization \$max_utilization
    repair_signal_wires \$signal_pin_slew \$signal_wire_cell
    repair_timing -setup -setup_margin \$setup_margin -skip_pin_swap -skip_gate_cloning -max_utilization \$max_utilization
    $hold_repair
    write_setup_guard $guard_file \$setup_guard"] \
  eco_trim_func_ff [list eco_trim_func_ss func FF $guarded_hold_repair] \
  eco_trim_shift_ff [list eco_trim_func_ff shift FF $guarded_hold_repair] \
  eco_trim_shift_ss [list eco_trim_shift_ff shift SS $guarded_hold_repair]]

# Copy of an extraction without the nets named in the given files
proc spef_without {spef files out} {
  set names [dict create]
  foreach name_file $files {
    set file [open $name_file]
    foreach name [split [string trim [read $file]] \n] {
      # The extraction escapes dots and brackets, the database brackets
      if {$name ne ""} {
        dict set names [string map {\\ ""} $name] 1
      }
    }
    close $file
  }
  set file [open $spef]
  set lines [split [read $file] \n]
  close $file
  # Index of each dropped net in the name map
  set dropped [dict create]
  set in_map 0
  foreach line $lines {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
      continue
    }
    if {$in_map} {
      if {[regexp {^\*([0-9]+)\s+(\S+)} $line -> index name]} {
        if {[dict exists $names [string map {\\ ""} $name]]} {
          dict set dropped $index 1
        }
        continue
      }
      if {[string match {\**} $line]} {
        set in_map 0
      }
    }
  }
  set file [open $out w]
  set skip 0
  foreach line $lines {
    if {[regexp {^\*D_NET \*([0-9]+)} $line -> index]} {
      set skip [dict exists $dropped $index]
    }
    if {!$skip} {
      puts $file $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $file
  return [dict size $dropped]
}

set stage $::env(STAGE)
if {$stage eq "eco_trim_route"} {
  set corners {SS FF}
  load_stage eco_trim_shift_ss $corners
  lassign [eco_round_route $stage $corners] changed route_violations
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
} elseif {[dict exists $rounds $stage]} {
  lassign [dict get $rounds $stage] from mode corners repairs
  # Earlier rounds' changed nets out of the extraction
  set earlier [lmap name [lrange $order 0 [expr {[lsearch -exact $order $stage] - 1}]] {
    string cat $out_dir/${name}_nets.txt
  }]
  set spef_name ${stage}_read
  set dropped [spef_without $out_dir/eco_close_route.spef $earlier $out_dir/$spef_name.spef]
  puts "$stage: $dropped nets of the earlier rounds left out of the extraction"
  eco_round_load $from $spef_name $mode $corners
  set before [eco_round_snapshot]
  set changed [eco_round $stage $repairs]
  file delete $out_dir/$spef_name.spef
  # The changed nets, for the later rounds
  lassign $before nets_before
  lassign [eco_round_snapshot] nets_after
  set file [open $out_dir/${stage}_nets.txt w]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      puts $file $name
    }
  }
  close $file
  set route_violations 0
} else {
  fail "no trim round named $stage"
}

set report $report_dir/${stage}_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
write_summary $stage $corners [list changed_nets $changed route_violations $route_violations]
