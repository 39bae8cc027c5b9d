# Clock ECO on the routed top, first session: the spine on its layers
# The tree stage builds a spine for each rank clock along the channel above
# the ranks, on the clock layers (flow/craton_ndp/clock.tcl). In the third
# build of the timing-set repairs the global router put core_clk's second
# stage on M4 for 116 um, in a row whose M6 gcells long signal nets and the
# tree's level nets had filled, and the stage took 62.9 ps for 119 um
# against 44 to 51 for the other stages: rank 3's core_clk pin stood at
# 239.6 ps, 42 ps after its dfi_clk pin. This session, on the routed port
# session, takes the wires off every spine net with more than
# spine_off_layer_um of wire off the clock layers, gives it guides on them
# (the driver's row on M6, M7 to each pin off the row), routes it and
# extracts the layout. Its clock figures go to
# reports/eco_spine_clocks.txt, its spine to reports/eco_spine_spine.txt.
source flow/openroad.tcl
source flow/summary.tcl
source flow/eco_round.tcl
source flow/spine_report.tcl
source flow/clock_measure.tcl

# Spine nets with more than this much wire off the clock layers, in um,
# are routed again on them
set spine_off_layer_um 5.0
set stage $::env(STAGE)

# Spine nets whose routed wire leaves the clock layers
proc spine_nets_off_layers {} {
  global clock_layers spine_off_layer_um
  lassign [split $clock_layers -] low high
  set layers {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $low} {
      set inside 1
    }
    if {$inside} {
      lappend layers [$layer getName]
    }
    if {[$layer getName] eq $high} {
      set inside 0
    }
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clock_spine_* [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set off 0.0
    dict for {layer length} [net_layer_lengths $net] {
      if {[lsearch -exact $layers $layer] < 0} {
        set off [expr {$off + $length}]
      }
    }
    if {$off > $spine_off_layer_um} {
      lappend found [list $net $off]
    }
  }
  return [list $layers $found]
}

# Guides of a spine net on the clock layers, laid out as the global router
# lays its own: the driver's row on the lower clock layer (horizontal), at
# each pin a via stack from M1 up to that layer, and for a pin off the row
# the upper clock layer (vertical) from its gcell to the row. The gcell
# grid is read off the router's own guides of the net.
proc spine_guides {net layers} {
  set tech [[ord::get_db] getTech]
  set guides [$net getGuides]
  if {![llength $guides]} {
    fail "[$net getName] has no guides to take the gcell grid from"
  }
  set box [[lindex $guides 0] getBox]
  set size [expr {min([$box dx], [$box dy])}]
  set origin_x [expr {[$box xMin] % $size}]
  set origin_y [expr {[$box yMin] % $size}]
  set cell {apply {{value origin size} {expr {$origin + (($value - $origin) / $size) * $size}}}}
  lassign $layers row_layer column_layer
  set stack {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $row_layer} {
      break
    }
    lappend stack [$layer getName]
  }
  lappend stack $row_layer
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set row [{*}$cell $y $origin_y $size]
  # {layer via_layer term x0 y0 x1 y1}
  set boxes {}
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set px [{*}$cell $x $origin_x $size]
    set py [{*}$cell $y $origin_y $size]
    lappend xs $px
    # A pin near a gcell's edge has its access points in the next one too
    for {set i 0} {$i < [llength $stack] - 1} {incr i} {
      lappend boxes [list [lindex $stack $i] [lindex $stack [expr {$i + 1}]] [expr {$i == 0}] \
        [expr {$px - $size}] [expr {$py - $size}] [expr {$px + 2 * $size}] [expr {$py + 2 * $size}]]
    }
    if {$py != $row} {
      lappend boxes [list $row_layer $column_layer 0 $px $py [expr {$px + $size}] [expr {$py + $size}]]
      lappend boxes [list $column_layer $column_layer 0 $px [expr {min($py, $row)}] [expr {$px + $size}] [expr {max($py, $row) + $size}]]
      lappend boxes [list $row_layer $column_layer 0 $px $row [expr {$px + $size}] [expr {$row + $size}]]
    }
  }
  lappend boxes [list $row_layer $row_layer 0 [expr {[tcl::mathfunc::min {*}$xs] - $size}] $row [expr {[tcl::mathfunc::max {*}$xs] + 2 * $size}] [expr {$row + $size}]]
  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
  foreach entry $boxes {
    lassign $entry layer via term x0 y0 x1 y1
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    if {$term} {
      $guide setIsConnectedToTerm 1
    }
  }
  return [llength $boxes]
}

# Spine nets back on the clock layers
if {$stage eq "eco_spine"} {
  set corners {SS FF}
  eco_round_load eco_port eco_port func $corners
  global_route -start_incremental
  lassign [spine_nets_off_layers] layers off
  set report [open $report_dir/eco_spine.txt w]
  puts $report "spine nets with more than $spine_off_layer_um um off $layers, routed again on them"
  foreach entry $off {
    lassign $entry net length
    puts $report [format "  %-40s %6.1f um" [$net getName] $length]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  set guides 0
  foreach entry $off {
    incr guides [spine_guides [lindex $entry 0] $layers]
  }
  close $report
  save_stage $stage
  lassign [eco_round_route $stage $corners] routed route_violations
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  write_spine_report $report_dir/${stage}_spine.txt
  set figures [write_clock_figures $report_dir/${stage}_clocks.txt [read_rank_latency build/ndp_rank/clock_latency.txt]]
  write_summary $stage $corners [concat [list spine_nets [llength $off] guides $guides routed_nets $routed route_violations $route_violations] $figures]
} else {
  fail "no spine session named $stage"
}
