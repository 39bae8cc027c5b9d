# Clock ECO on the routed top: the rank pins, the top's trees and the scan
# side set against the partitions' registers
# The tree stage pads the rank pins and delays the top's trees on placement
# estimates, and balances each top tree to its own latest flop. The routed
# layout of the third build of the timing-set repairs then read the rank
# pins at 197.8 to 239.6 ps and the top's sinks as early as 279.2 ps, so
# that the ranks' registers (pins plus 148 to 194 ps inside) stood up to
# 139 ps after the top's, against the specification's 100 ps across the
# hierarchy. These sessions, after the spine session (flow/eco_spine.tcl),
# set the top against the ranks on the routed database and route their
# changes:
#   eco_clock    from the spine session
#   eco_clock_2  from eco_clock, for what its route moved
# Each writes its changes to reports/STAGE.txt and its clock figures, on
# its own extraction, to reports/STAGE_clocks.txt. The closing rounds that
# follow (flow/eco_settle.tcl) repair the timing that the moved clocks
# change. The stage's name comes from make (STAGE).
source flow/openroad.tcl
source flow/summary.tcl
source flow/eco_round.tcl
source flow/clock_measure.tcl

# Cells
set leaf_delay_cell BUFx24_ASAP7_75t_SL
set scan_delay_cell BUFx4_ASAP7_75t_L
set stage $::env(STAGE)
if {$stage ni {eco_clock eco_clock_2}} {
  fail "no clock ECO stage named $stage"
}

# Removes a buffer: its loads move to its input net, and it goes
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  if {![$output getITermCount] && ![$output getBTermCount]} {
    odb::dbNet_destroy $output
  }
}

# A delay buffer of master in front of the given load iterms, at the
# place of their driver, made in the database: the resizer's insert_buffer
# refuses to work once a cell has been taken out by the database
# (EST-0104), and its remove_buffers merges the global routes of the two
# nets, which stopped on the routed top (GRT-0703). Returns the new net.
set eco_buffers 0
proc add_clock_delay {master loads prefix} {
  global eco_buffers
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  set driver [$input getFirstOutput]
  lassign [$driver getAvgXY] found x y
  incr eco_buffers
  while {[$block findInst ${prefix}_$eco_buffers] ne "NULL" || [$block findNet ${prefix}_net_$eco_buffers] ne "NULL"} {
    incr eco_buffers
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$eco_buffers]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_net_$eco_buffers]
  $output setSigType [$input getSigType]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# The balance: eco_clock from the spine session, eco_clock_2 from the first
# balance, for what its route moved. Every change is decided on the
# extraction read at the start and made in the database, one step a cell:
# a cell's step is the mean delay of the cells of its kind already in the
# tree, and the second session corrects what the first one's steps missed.
set from $::env(FROM)
set corners {SS FF}
eco_round_load $from $from func $corners
set latency [read_rank_latency build/ndp_rank/clock_latency.txt]
set log [open $report_dir/$stage.txt w]
foreach counter {pads_removed dfi_hold_cells_removed tap_delays_added tap_delays_removed
                 leaf_delays_added leaf_delays_removed scan_out_hold_cells scan_delays_added scan_delays_removed} {
  set count($counter) 0
}

# Mean delay at SS, input to output, rising, of the clock cells whose names
# match pattern, or default where there are none
proc cell_step {pattern default} {
  set steps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set input [sta::find_pin [$inst getName]/A]
    set output [sta::find_pin [$inst getName]/Y]
    foreach clock [dict keys [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise 1]] {
      lappend steps [expr {[midway_ps $output rise $clock] - [midway_ps $input rise $clock]}]
      break
    }
  }
  if {![llength $steps]} {
    return $default
  }
  return [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
}

# Cells of a kind in a row in front of a pin, nearest first
proc chain_above {iterm pattern} {
  set chain {}
  foreach inst [pin_ancestors $iterm] {
    if {![regexp $pattern [$inst getName]]} {
      break
    }
    lappend chain $inst
  }
  return $chain
}

# 1. Rank pins
# A dfi_clk pin above the plan's window loses the pad next to its tap while
# it stays within half a pad of the window. A core_clk pin keeps its pads:
# the latest core_clk pin (rank 3's, which has none) sets the core group's
# window, and a pad only holds another pin near it. Pads are BUFx4 delay
# cells between the tap and the pin (clock_pad_delay_*).

# 2. Hold delay on the DFI read data at the top
# The top's trees of dfi_clkN stood up to 110 ps before rank N's registers,
# so the top's hold repair delayed the read-data inputs on their way into
# the rank, which the partition already delays beside its own flops: flat
# setup into rank 3's read-FIFO clock gates read -33.9 ps through one such
# cell at the top and two in the rank. With the top's trees moved up
# against the ranks these cells come out, and the closing rounds that
# follow put back what hold at FF and SS still needs.
proc dfi_input_hold_cells {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^dfi[0-9]+_rddata} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
          }
          if {[string match hold* [$inst getName]]} {
            lappend found $inst
          }
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# 3. The top's trees into their windows. A tap moves by whole delay cells:
# tap delay cells in front of it come out (the tree stage's, or those that
# an earlier session put behind it), or leaf delay buffers, which can drive
# its whole fanout, go in behind it. For each
# move the tap's leaves are set as the leaf step then allows (below), and
# the move that leaves the tap's sinks least outside the window is taken,
# an early sink counting three times a late one (the skew across the
# hierarchy is the limit, the insertion cap a listed miss), the smallest
# move of those that tie. A dfi_clkN tree's reset synchronizer and lockup
# latches share one tap, and the latches, active on the falling edge, read
# 33 to 47 ps after the flops on the same leaves. Then each leaf gets leaf
# delay buffers in front of its sinks where its earliest is early, as many
# as its latest leaves room for, or loses those that drive it where its
# latest is late and its earliest leaves room.
proc leaf_cells {early late low high chain} {
  global leaf_step
  global leaf_cells_max
  if {$early < $low} {
    return [expr {max(0, min($leaf_cells_max, int(ceil(($low - $early) / $leaf_step)), int(floor(($high - $late) / $leaf_step))))}]
  }
  if {$late > $high} {
    return [expr {-max(0, min($leaf_cells_max, $chain, int(ceil(($late - $high) / $leaf_step)), int(floor(($early - $low) / $leaf_step))))}]
  }
  return 0
}
proc outside {early late low high} {
  return [expr {3.0 * max(0.0, $low - $early) + max(0.0, $late - $high)}]
}
# Each cell a move changes counts as change_cost ps outside, so that a
# move of many cells must gain more than it disturbs; a leaf takes at most
# leaf_cells_max cells a session, and a tap moves by at most tap_moves_max
set change_cost 2.0
set leaf_cells_max 3
set tap_moves_max 2
# A cell's delay at SS, midway, input to output, on a clock
proc cell_delay {inst clock} {
  set input [midway_ps [sta::find_pin [$inst getName]/A] rise $clock]
  set output [midway_ps [sta::find_pin [$inst getName]/Y] rise $clock]
  if {$input eq "" || $output eq ""} {
    fail "$clock does not reach [$inst getName]"
  }
  return [expr {$output - $input}]
}
# The move of a tap by move cells: leaf delay buffers in, or the first
# cells of its chain out
proc move_shift {move delays} {
  global leaf_step
  if {$move >= 0} {
    return [expr {$move * $leaf_step}]
  }
  return [expr {-[tcl::mathop::+ 0.0 {*}[lrange $delays 0 [expr {-$move - 1}]]]}]
}
proc balance_trees {windows} {
  global log count leaf_step leaf_delay_cell change_cost tap_moves_max
  set leaf_pattern {^clock_(eco_leaf_)?delay_}
  set sinks [top_sinks]
  dict for {clock window} $windows {
    lassign $window low high
    # leaves by tap: tap -> leaf net -> {iterms latencies chain}
    set taps {}
    foreach sink [dict get $sinks $clock] {
      lassign $sink iterm latency
      set tap [sink_tap $iterm]
      set tap_name [expr {$tap eq "" ? "" : [$tap getName]}]
      set net_name [[$iterm getNet] getName]
      dict update taps $tap_name leaves {
        dict lappend leaves $net_name [list $iterm $latency]
      }
    }
    set unmet 0
    dict for {tap_name leaves} $taps {
      set chains {}
      dict for {net_name entries} $leaves {
        dict set chains $net_name [llength [chain_above [lindex $entries 0 0] $leaf_pattern]]
      }
      set moves {0}
      set tap_chain {}
      set tap_delays {}
      if {$tap_name ne ""} {
        set tap [[ord::get_db_block] findInst $tap_name]
        # Cells that can come out: those that an earlier session put
        # behind the tap, then the tree stage's in front of it, each with
        # its own delay
        set tap_chain {}
        set net [[$tap findITerm Y] getNet]
        while 1 {
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          if {[llength $loads] != 1 || ![string match clock_eco_tap_delay_* [[[lindex $loads 0] getInst] getName]]} {
            break
          }
          lappend tap_chain [[lindex $loads 0] getInst]
          set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        lappend tap_chain {*}[chain_above [$tap findITerm A] {^clock_tap_delay_}]
        set tap_delays [lmap inst $tap_chain {cell_delay $inst $clock}]
        for {set move 1} {$move <= $tap_moves_max} {incr move} {
          lappend moves $move
          if {$move <= [llength $tap_chain]} {
            lappend moves -$move
          }
        }
      }
      set best ""
      foreach move $moves {
        set shift [move_shift $move $tap_delays]
        set tree_early ""
        set tree_late ""
        set changes [expr {abs($move)}]
        dict for {net_name entries} $leaves {
          lassign [range_of [lmap entry $entries {expr {[lindex $entry 1] + $shift}}]] early late
          set cells [leaf_cells $early $late $low $high [dict get $chains $net_name]]
          incr changes [expr {abs($cells)}]
          set early [expr {$early + $cells * $leaf_step}]
          set late [expr {$late + $cells * $leaf_step}]
          set tree_early [expr {$tree_early eq "" ? $early : min($tree_early, $early)}]
          set tree_late [expr {$tree_late eq "" ? $late : max($tree_late, $late)}]
        }
        set cost [expr {[outside $tree_early $tree_late $low $high] + $change_cost * $changes}]
        if {$best eq "" || $cost < [lindex $best 1] - 0.05 || (abs($cost - [lindex $best 1]) <= 0.05 && abs($move) < abs([lindex $best 0]))} {
          set best [list $move $cost $tree_early $tree_late]
        }
      }
      lassign $best move cost tree_early tree_late
      set all [concat {*}[lmap {net_name entries} $leaves {lmap entry $entries {lindex $entry 1}}]]
      lassign [range_of $all] early late
      if {$move < 0} {
        foreach inst [lrange $tap_chain 0 [expr {-$move - 1}]] {
          remove_clock_buffer $inst
        }
        incr count(tap_delays_removed) [expr {-$move}]
      } elseif {$move > 0} {
        set tap [[ord::get_db_block] findInst $tap_name]
        set loads {}
        foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        for {set cell 0} {$cell < $move} {incr cell} {
          add_clock_delay $leaf_delay_cell $loads clock_eco_tap_delay
        }
        incr count(tap_delays_added) $move
      }
      if {$move != 0} {
        puts $log [format "%s tap %s %.1f to %.1f ps, window %.1f to %.1f: %+d tap delay cells, expected %.1f to %.1f ps" \
          $clock $tap_name $early $late $low $high $move $tree_early $tree_late]
      }
      set shift [move_shift $move $tap_delays]
      dict for {net_name entries} $leaves {
        lassign [range_of [lmap entry $entries {expr {[lindex $entry 1] + $shift}}]] early late
        set cells [leaf_cells $early $late $low $high [dict get $chains $net_name]]
        set loads [lmap entry $entries {lindex $entry 0}]
        if {$cells > 0} {
          for {set cell 0} {$cell < $cells} {incr cell} {
            add_clock_delay $leaf_delay_cell $loads clock_eco_leaf_delay
          }
          incr count(leaf_delays_added) $cells
        } elseif {$cells < 0} {
          foreach inst [lrange [chain_above [lindex $loads 0] $leaf_pattern] 0 [expr {-$cells - 1}]] {
            remove_clock_buffer $inst
          }
          incr count(leaf_delays_removed) [expr {-$cells}]
        }
        if {$cells != 0} {
          puts $log [format "%s leaf %s %.1f to %.1f ps after the tap, window %.1f to %.1f: %+d leaf delay buffers" \
            $clock $net_name $early $late $low $high $cells]
        }
        set early [expr {$early + $cells * $leaf_step}]
        set late [expr {$late + $cells * $leaf_step}]
        if {$early < $low || $late > $high} {
          incr unmet
        }
      }
    }
    puts $log "$clock: $unmet leaves left outside the window"
  }
}

# 4. Flat hold on the scan outputs of the DFI lockup latches
# The functional constraints time each partition chain's scan_out against
# the mean clock arrival at its clock's registers. At the top that mean is
# the top's own registers'; flat, the rank's registers count too, and the
# mean moves to theirs, up to 60 ps later at FF. Flat hold at FF then read
# -5.4 ps from dfi_clk0's latches to scan_out. Each such port whose hold
# at FF, less that difference, falls under hold_margin gets HB1 delay cells
# in front of its output buffer, one at a time while the estimate needs
# them (at most scan_hold_cells). The data paths have half a cycle less
# 250 ps of setup.
set scan_hold_cell HB1xp67_ASAP7_75t_R
set scan_hold_cells 4
proc scan_out_hold {latency} {
  global log count hold_margin scan_hold_cell scan_hold_cells
  set block [ord::get_db_block]
  set pins [rank_pin_arrivals "" FF]
  set sinks [top_sinks FF]
  lassign [dict get $latency dfi_clk FF] inside_low inside_mean inside_high
  foreach inst [rank_insts] {
    regexp {([0-9]+)$} [$inst getName] -> index
    set clock dfi_clk$index
    set top_values [lmap sink [dict get $sinks $clock] {lindex $sink 1}]
    set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
    set flat_mean [expr {[dict get $pins [list [$inst getName] dfi_clk]] + $inside_mean}]
    set shift [expr {$flat_mean - $top_mean}]
    for {set chain 0} {$chain < 9} {incr chain} {
      set port scan_out\[[expr {14 * $index + $chain}]\]
      set added 0
      while 1 {
        set paths [find_timing_paths -to [get_ports $port] -path_delay min -scenes FF]
        if {![llength $paths]} {
          fail "no hold path to $port at FF"
        }
        set slack [expr {[[lindex $paths 0] slack] * 1e12}]
        set flat [expr {$slack - max(0.0, $shift)}]
        if {$flat >= $hold_margin || $added >= $scan_hold_cells} {
          break
        }
        set buffer [[[$block findBTerm $port] getNet] getFirstOutput]
        add_clock_delay $scan_hold_cell [list [[$buffer getInst] findITerm A]] scan_hold
        incr added
      }
      incr count(scan_out_hold_cells) $added
      puts $log [format "%s: hold at FF %.1f ps, flat mean %.1f ps after the top's, %d cells" $port $slack $shift $added]
    }
  }
}

# 5. The scan side
# In shift mode scan_clk reaches every tree through its test mux, so a
# rank's core_clk and dfi_clk pins stand apart by the difference of their
# muxes' scan sides, and the partition meets shift-mode hold only with the
# two together (flat shift hold read -43.2 ps inside rank 2, whose dfi_clk
# pin came late). Each dfi_clkN mux drives rank N alone, and gets
# scan-side delay cells or loses them until rank N's two pins meet in shift
# mode. The top's own shift-mode hold is left to the closing rounds.
proc scan_input {mux} {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # Upstream through every input of the cells that drive it: the scan
    # side passes the gate that ANDs scan_clk with test_mode
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq "scan_clk"} {
            return $iterm
          }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return ""
}
# Rank N's core_clk pin less its dfi_clk pin in shift mode, probed on
# scan_clk with test_mode at 1; the functional case analysis comes back
proc shift_pin_gaps {} {
  unset_case_analysis [get_ports scan_clk]
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  set pins [rank_pin_arrivals scan_probe]
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports {scan_clk test_mode}]
  set gaps {}
  foreach inst [rank_insts] {
    dict set gaps [$inst getName] [expr {[dict get $pins [list [$inst getName] core_clk]] - [dict get $pins [list [$inst getName] dfi_clk]]}]
  }
  return $gaps
}

proc clock_edits {} {
  global log latency pin_window count tap_step leaf_step pad_step scan_step scan_delay_cell
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set tap_step [cell_step clock_tap_delay_* 25.0]
  set leaf_step [cell_step clock_delay_* 20.0]
  set pad_step [cell_step clock_pad_delay_* 25.0]
  set scan_step [cell_step clock_scan_delay_* 25.0]
  puts $log [format "steps: tap delay %.1f, leaf delay %.1f, pad %.1f, scan delay %.1f ps" $tap_step $leaf_step $pad_step $scan_step]
  set gaps [shift_pin_gaps]
  set pins [rank_pin_arrivals]
  dict for {key arrival} $pins {
    puts $log [format "rank pin %s %.1f ps" [join $key /] $arrival]
  }

  lassign $pin_window pin_low pin_high
  dict for {key arrival} $pins {
    lassign $key rank port
    if {$port ne "dfi_clk" || $arrival <= $pin_high || $arrival - $pad_step < $pin_low - $pad_step / 2.0} {
      continue
    }
    set chain [chain_above [$block findITerm $rank/$port] {^clock_pad_delay_}]
    if {![llength $chain]} {
      continue
    }
    puts $log [format "%s/%s at %.1f ps: pad %s out" $rank $port $arrival [[lindex $chain end] getName]]
    remove_clock_buffer [lindex $chain end]
    incr count(pads_removed)
    dict set pins $key [expr {$arrival - $pad_step}]
    dict set gaps $rank [expr {[dict get $gaps $rank] + $pad_step}]
  }
  set hold_cells [dfi_input_hold_cells]
  puts $log "hold cells on the DFI read data at the top: [lmap inst $hold_cells {$inst getName}]"
  foreach inst $hold_cells {
    remove_clock_buffer $inst
  }
  set count(dfi_hold_cells_removed) [llength $hold_cells]

  set windows [group_windows $pins $latency]
  dict for {clock window} $windows {
    puts $log [format "window %s %.1f to %.1f ps" $clock {*}$window]
  }
  balance_trees $windows
  scan_out_hold $latency

  dict for {rank gap} $gaps {
    regexp {([0-9]+)$} $rank -> index
    set mux [[lindex [[[$block findBTerm dfi_clk$index] getNet] getITerms] 0] getInst]
    set iterm [scan_input $mux]
    if {$iterm eq ""} {
      fail "the test mux of dfi_clk$index has no scan_clk input"
    }
    set cells [expr {round($gap / $scan_step)}]
    if {$cells > 0} {
      for {set cell 0} {$cell < $cells} {incr cell} {
        add_clock_delay $scan_delay_cell [list $iterm] clock_eco_scan_delay
      }
      incr count(scan_delays_added) $cells
    } elseif {$cells < 0} {
      set chain [lrange [chain_above $iterm {^clock_(eco_)?scan_delay_}] 0 [expr {-$cells - 1}]]
      foreach inst $chain {
        remove_clock_buffer $inst
      }
      incr count(scan_delays_removed) [llength $chain]
      set cells [expr {-[llength $chain]}]
    }
    puts $log [format "shift: %s core_clk pin less dfi_clk pin %.1f ps, %+d scan-side delay cells on dfi_clk%s" $rank $gap $cells $index]
  }
}

set changed [eco_round $stage clock_edits]
close $log
lassign [eco_round_route $stage $corners] routed route_violations
set ::clock_tree_built 1
read_constraints $::env(SDC)
set figures [write_clock_figures $report_dir/${stage}_clocks.txt $latency]
set shift_gaps [shift_pin_gaps]
set out [open $report_dir/${stage}_clocks.txt a]
dict for {rank gap} $shift_gaps {
  puts $out [format "shift mode: %s core_clk pin less dfi_clk pin %.1f ps" $rank $gap]
  lappend figures shift_pin_gap_ps_$rank [format %.1f $gap]
}
close $out
write_summary $stage $corners [concat [list changed_nets $changed route_violations $route_violations] [array get count] $figures]
