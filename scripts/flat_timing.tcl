# Flat timing of craton_ndp with its four ranks, one corner and one mode a session
#   CORNER=SS MODE=func sta -no_init -no_splash -exit scripts/flat_timing.tcl
# TOP_OUT and RANK_OUT are the sign-off output folders of the two levels
# (layout/final.v and parasitics/CORNER.spef in each). SDC, CLOCK_TREE and
# REPORT_DIR replace the mode's SDC, the built tree and build/targets/craton_ndp.

set failures 0

proc stop {text} {
  puts "flat_timing: $text"
  puts "FAIL flat_timing cannot_run 0"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
}

proc figure {name value} {
  global report
  set line "FIGURE $name $value"
  puts $line
  puts $report $line
}

# Limits fail the run, plan windows are only reported
proc judge {name value limit {kind max}} {
  global report failures
  if {($kind eq "max" && $value > $limit) || ($kind eq "min" && $value < $limit)} {
    set line "FAIL $name $value $limit"
    incr failures
  } else {
    set line "PASS $name"
  }
  puts $line
  puts $report $line
}

proc plan {name value low high} {
  global report
  if {$value >= $low && $value <= $high} {
    set line "PLAN $name met"
  } else {
    set line "PLAN $name missed $value $low..$high"
  }
  puts $line
  puts $report $line
}

set corner [setting CORNER SS]
set mode [setting MODE func]
if {$corner ni {SS TT FF}} {
  stop "CORNER is $corner, not one of SS TT FF"
}
if {$mode ni {func shift}} {
  stop "MODE is $mode, not func or shift"
}
set top_out [setting TOP_OUT build/signoff/craton_ndp]
set rank_out [setting RANK_OUT build/signoff/ndp_rank]
set sdc_file [setting SDC constraints/craton_ndp.$mode.sdc]
set clock_tree [setting CLOCK_TREE 1]
set target_dir [setting REPORT_DIR build/targets/craton_ndp]

set top_netlist $top_out/layout/final.v
set rank_netlist $rank_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set rank_spef $rank_out/parasitics/$corner.spef
foreach path [list $top_netlist $rank_netlist $top_spef $rank_spef $sdc_file] {
  require_file $path
}
file mkdir $target_dir
set report [open $target_dir/flat_${mode}_$corner.txt w]
puts $report "flat timing, $mode mode at $corner: $top_netlist, $rank_netlist, $sdc_file"

# Liberty of the corner, as the flow lists it
set ::env(BLOCK) craton_ndp
set ::env(THREADS) [setting THREADS 4]
source flow/common.tcl
source scripts/sta_procs.tcl
suppress_msg 1212
foreach lib [concat [std_cell_libs $corner] $macro_libs] {
  require_file $lib
  read_liberty $lib
}

# Both netlists, linked from the top
# A cell without Liberty would be linked as an empty box and drop its paths.
read_verilog $rank_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [catch {link_design craton_ndp} message]
set link_log [sta::redirect_string_end]
if {$linked} {
  stop "link_design failed: $message"
}
if {[regexp -line {^.*(not found|black box).*$} $link_log line]} {
  stop "link: $line"
}
set ranks {u_rank0 u_rank1 u_rank2 u_rank3}
foreach rank $ranks {
  set cell [get_cells -quiet $rank]
  if {![llength $cell] || [get_property $cell ref_name] ne "ndp_rank" || ![llength [get_cells -quiet $rank/*]]} {
    stop "$rank is not a linked ndp_rank"
  }
}
figure flat_cells [sta::network_leaf_instance_count]

# Parasitics, the top's and one copy for each rank
read_spef $top_spef
foreach rank $ranks {
  read_spef -path $rank $rank_spef
}

# Every driver with a load must be annotated
if {[catch {parasitic_gaps} gaps]} {
  stop $gaps
}
lassign $gaps unannotated partial
if {[llength $unannotated] || $partial > 0} {
  stop "[llength $unannotated] drivers have no parasitics and $partial have only part, such as [lrange $unannotated 0 2]"
}

# Constraints
# The SDC sources the sign-off helper, which gives each port delay a
# reference pin at the mean clock arrival once ::clock_tree_built is set, and
# leaves the clocks ideal before that. Plain sta has no layout database, so
# the helper can't tell macros from registers: the SRAM and regfile clock
# pins and the ranks' registers all count towards the mean here, where the
# top's own run counts only its own registers. With the plan's balance (top
# sinks within 20 ps of the ranks', macros 30 to 40 ps early) the reference
# moves by a few ps.
set ::clock_tree_built $clock_tree
set ::open_clock_gates [expr {$mode eq "shift"}]
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
# The call is built as a list, because sta's warnings read the calling
# command as one and {*} does not parse as a list.
foreach query $queries {
  rename ::$query ::flat_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [eval [linsert $args 0 flat_QUERY]]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set read_failed [catch {source $sdc_file} message]
foreach query $queries {
  rename ::$query {}
  rename ::flat_$query ::$query
}
if {$read_failed} {
  stop "reading $sdc_file failed: $message"
}
if {[llength $unmatched]} {
  stop "constraints match nothing: [lrange $unmatched 0 4]"
}

# Clock gates in shift mode
# The shift SDC holds test_mode at the port unless ::open_clock_gates is
# set. OpenSTA passes no rising edge through an ICG whose SE is held at 1,
# so with the port held every register behind a gate would go untimed,
# where sign-off and the hold report time them.
if {$mode eq "shift"} {
  if {[catch {hold_test_mode_off_clock_gates_flat} opened]} {
    stop "clock gates in shift mode: $opened"
  }
  lassign $opened gates held
  figure shift_open_clock_gates $gates
  figure shift_test_mode_held_pins $held
}

# Exceptions that the flat view needs in functional mode
# The rank's crossings from core_clk into dfi_clk live in the rank's own SDC
# only, so its bound is applied to each copy here. The top bounds the own_
# paths at the rank pins, which are no endpoints once the ranks are flat, so
# the same bounds are given through those pins.
if {$mode eq "func"} {
  foreach rank {0 1 2 3} {
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfi_clk$rank]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfi_clk$rank]
  }
  set own_levels [get_pins {u_rank*/own_req u_rank*/own_host_rst_n}]
  set own_grant [get_pins {u_rank*/own_grant_timer* u_rank*/own_grant_postponed*}]
  set_max_delay 909 -ignore_clock_latency -through $own_levels
  set_false_path -hold -through $own_levels
  set_max_delay 1818 -ignore_clock_latency -through $own_grant
  set_false_path -hold -through $own_grant
}

# Slack by capture clock
# Every set_max_delay path goes in a group of its own.
foreach {check side} {setup max hold min} {
  set worst {}
  set total {}
  set failing {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      set group max_delay
    } else {
      set group [get_name [$path_end target_clk]]
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {![dict exists $total $group]} {
      dict set total $group 0.0
    }
    dict set total $group [expr {[dict get $total $group] + min($slack, 0.0)}]
    dict incr failing $group [expr {$slack < 0.0}]
  }
  if {![dict size $worst]} {
    stop "no $check paths found"
  }
  foreach group [lsort [dict keys $worst]] {
    set wns [format %.1f [dict get $worst $group]]
    figure ${check}_wns_ps_${mode}_${corner}_$group $wns
    figure ${check}_tns_ps_${mode}_${corner}_$group [format %.1f [dict get $total $group]]
    figure ${check}_failing_endpoints_${mode}_${corner}_$group [dict get $failing $group]
    judge ${check}_${mode}_${corner}_$group $wns 0.0 min
  }
}
sta::redirect_file_begin $target_dir/flat_${mode}_${corner}_paths.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
sta::redirect_file_end

# Ten worst hold paths at FF
if {$corner eq "FF"} {
  set table [open $target_dir/flat_${mode}_FF_hold_paths.txt w]
  set failed [catch {write_hold_paths $table 10} message]
  close $table
  if {$failed} {
    stop $message
  }
}

# Clock figures, functional mode at SS
if {$mode ne "func" || $corner ne "SS"} {
  close $report
  exit [expr {$failures > 0}]
}

# Latency of every register clock pin, by clock
# After the tree it is the SDC helper's measure, midway between early and
# late on the pin's active edge. Ideal clocks have none, so their sinks count
# at zero, and so do the rank pins and the memory leads below.
set latencies {}
if {$clock_tree} {
  if {[catch {::clock_arrival::latencies {}} latencies]} {
    stop "the SDC helper gave no latencies: $latencies"
  }
} else {
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set latencies [get_name $clock] $pin {ideal 0.0}
    }
  }
}
proc latency_ps {clock pin} {
  global latencies
  return [expr {[lindex [dict values [dict get $latencies $clock $pin]] 0] * 1e12}]
}

# Sinks by clock and level, memories aside
set sinks {}
dict for {clock pins} $latencies {
  foreach pin [dict keys $pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set level top
    regexp {^(u_rank[0-3])/} [get_full_name $pin] -> level
    dict lappend sinks $clock [list $level [latency_ps $clock $pin]]
  }
}
figure clock_tree $clock_tree
if {![dict exists $sinks core_clk]} {
  stop "core_clk reaches no register"
}

proc range_of {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Insertion and skew within each level of each domain
# The windows leave 5 ps under the top's cap for the slower scan_clk driver,
# and host_clk has no lower bound, since no partition sink meets it.
set insertion_cap {top 350 rank 590}
set sink_window {top {320 345} rank {0 410}}
dict for {clock entries} $sinks {
  set by_level {}
  foreach entry $entries {
    lassign $entry level latency
    dict lappend by_level $level $latency
  }
  foreach kind {top rank} {
    set latencies_of_kind {}
    set skew 0.0
    dict for {level values} $by_level {
      if {($level eq "top") == ($kind eq "top")} {
        lappend latencies_of_kind {*}$values
        lassign [range_of $values] low high
        set skew [expr {max($skew, $high - $low)}]
      }
    }
    if {![llength $latencies_of_kind]} {
      continue
    }
    lassign [range_of $latencies_of_kind] low high
    set low [format %.1f $low]
    set high [format %.1f $high]
    figure insertion_${kind}_min_ps_$clock $low
    figure insertion_${kind}_max_ps_$clock $high
    figure skew_${kind}_ps_$clock [format %.1f $skew]
    judge insertion_${kind}_$clock $high [dict get $insertion_cap $kind]
    judge skew_${kind}_$clock [format %.1f $skew] 80
    lassign [dict get $sink_window $kind] window_low window_high
    if {$clock eq "host_clk"} {
      set window_low 0
    }
    plan insertion_${kind}_min_$clock $low $window_low $window_high
    plan insertion_${kind}_max_$clock $high $window_low $window_high
    if {$kind eq "rank"} {
      plan skew_rank_$clock [format %.1f $skew] 0 30
    }
  }
}

# Skew across the hierarchy, for each group of synchronously timed sinks:
# the top's core_clk and cfg_clk sinks against the ranks' core_clk sinks, and
# the top's dfi_clkN sinks (reset synchronizer, lockup latches) against rank
# N's dfi_clk sinks
set hierarchy_groups [list core_clk [list {core_clk cfg_clk} core_clk {}]]
foreach index {0 1 2 3} {
  lappend hierarchy_groups dfi_clk$index [list dfi_clk$index dfi_clk$index u_rank$index]
}
foreach {name group} $hierarchy_groups {
  lassign $group top_clocks rank_clock rank_level
  set top_sinks {}
  set rank_sinks {}
  foreach clock $top_clocks {
    if {![dict exists $sinks $clock]} {
      continue
    }
    foreach entry [dict get $sinks $clock] {
      lassign $entry level latency
      if {$level eq "top"} {
        lappend top_sinks $latency
      } elseif {$clock eq $rank_clock && ($rank_level eq "" || $level eq $rank_level)} {
        lappend rank_sinks $latency
      }
    }
  }
  if {![llength $top_sinks] || ![llength $rank_sinks]} {
    stop "$name has no sinks at one of the levels"
  }
  lassign [range_of $top_sinks] top_low top_high
  lassign [range_of $rank_sinks] rank_low rank_high
  set skew [format %.1f [expr {max($top_high - $rank_low, $rank_high - $top_low)}]]
  figure skew_hierarchy_ps_$name $skew
  judge skew_hierarchy_$name $skew 100
}

# Arrival at each rank's clock pins, taken at the first cells inside
# Each pin reads the earliest of those cells, midway between early and late
# as the sinks do.
set pin_arrival {}
foreach rank $ranks {
  foreach port {core_clk dfi_clk} {
    set net [get_nets -quiet $rank/$port]
    if {![llength $net]} {
      stop "$rank has no net $port"
    }
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        set arrival [expr {$clock_tree ? [lindex [dict values $corners] 0] * 1e12 : 0.0}]
        if {![dict exists $found $clock] || $arrival < [dict get $found $clock]} {
          dict set found $clock $arrival
        }
      }
    }
    if {![dict size $found]} {
      stop "no clock reaches the cells behind $rank/$port"
    }
    dict for {clock arrival} $found {
      figure rank_pin_arrival_ps_${clock}_$rank [format %.1f $arrival]
      dict set pin_arrival $clock $rank $arrival
    }
  }
}

# Pin windows by clock
# dfi_clk0 to dfi_clk3 each reach one rank, so only core_clk has a spread.
dict for {clock by_rank} $pin_arrival {
  lassign [range_of [dict values $by_rank]] low high
  set low [format %.1f $low]
  set high [format %.1f $high]
  figure rank_pin_arrival_min_ps_$clock $low
  figure rank_pin_arrival_max_ps_$clock $high
  plan rank_pin_arrival_min_$clock $low 205 215
  plan rank_pin_arrival_max_$clock $high 205 215
  if {[dict size $by_rank] > 1} {
    set pin_spread [format %.1f [expr {$high - $low}]]
    figure rank_pin_spread_ps_$clock $pin_spread
    plan rank_pin_spread_$clock $pin_spread 0 10
  }
}

# Insertion from each rank's pin to its own sinks
dict for {clock entries} $sinks {
  set inside {}
  foreach entry $entries {
    lassign $entry level latency
    if {$level ne "top" && [dict exists $pin_arrival $clock $level]} {
      lappend inside [expr {$latency - [dict get $pin_arrival $clock $level]}]
    }
  }
  if {![llength $inside]} {
    continue
  }
  lassign [range_of $inside] low high
  figure rank_pin_to_sink_min_ps_$clock [format %.1f $low]
  figure rank_pin_to_sink_max_ps_$clock [format %.1f $high]
  plan rank_pin_to_sink_max_$clock [format %.1f $high] 0 195
}

# Lead of each memory clock pin over the registers that drive its inputs on
# the same clock
# A two-clock regfile counts as a register of its read clock only, so its
# pins are found by the clock flag and timed one by one.
set leads {}
set memories [get_cells -quiet -filter "ref_name =~ fake*" *]
if {![llength $memories]} {
  stop "no SRAM or regfile found at the top"
}
foreach memory $memories {
  set inputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
  set starts [get_fanin -to $inputs -startpoints_only -flat]
  foreach clock_pin $clock_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    dict for {clock corners} $arrivals {
      set latency [expr {$clock_tree ? [lindex [dict values $corners] 0] * 1e12 : 0.0}]
      set drivers {}
      foreach start $starts {
        if {[dict exists $latencies $clock $start]} {
          lappend drivers [latency_ps $clock $start]
        }
      }
      if {![llength $drivers]} {
        continue
      }
      set lead [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $latency}]
      puts $report [format "lead %-50s %-9s %6.1f ps over %d registers" [get_full_name $clock_pin] $clock $lead [llength $drivers]]
      lappend leads $lead
    }
  }
}
if {![llength $leads]} {
  stop "no memory clock pin has a register on its inputs"
}
lassign [range_of $leads] low high
figure memory_lead_min_ps [format %.1f $low]
figure memory_lead_max_ps [format %.1f $high]
plan memory_lead_min [format %.1f $low] 30 40
plan memory_lead_max [format %.1f $high] 30 40

close $report
exit [expr {$failures > 0}]
