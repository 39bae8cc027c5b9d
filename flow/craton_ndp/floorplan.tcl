# Top level outline, partitions, memories and pins

set db [ord::get_db]
set db_block [ord::get_db_block]

# Ports and partition instances reached from a pin within a few cells.
# Nets with a large fanout (resets, enables) are not followed.
proc reached {iterm direction {depth 6}} {
  set found {}
  set pending [list [list [$iterm getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [llength [$net getITerms]] > 64} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    if {$level >= $depth} {
      continue
    }
    foreach other [$net getITerms] {
      set from_output [$other isOutputSignal]
      if {($direction eq "back") != $from_output} {
        continue
      }
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend found [$inst getName]
        continue
      }
      foreach next [$inst getITerms] {
        set next_is_input [$next isInputSignal]
        if {(($direction eq "back") && $next_is_input) || (($direction eq "forward") && [$next isOutputSignal])} {
          lappend pending [list [$next getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc snap {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# Partitions by the DFI slice that they drive
set partition_master [$db findMaster ndp_rank]
set dbu [$db_block getDbUnitsPerMicron]
set rank_width [expr {[$partition_master getWidth] / double($dbu)}]
set rank_height [expr {[$partition_master getHeight] / double($dbu)}]
foreach inst [$db_block getInsts] {
  if {[$inst getMaster] ne $partition_master} {
    continue
  }
  set ports [reached [$inst findITerm {dfi_cs_n[0]}] forward 2]
  if {![regexp {dfi([0-3])_cs_n} $ports -> rank]} {
    fail "[$inst getName] drives no dfiN_cs_n port"
  }
  set partition($rank) $inst
}
if {[array size partition] != 4} {
  fail "found [array size partition] partitions, not 4"
}

# Outline
# The die is 2:1 and large enough for the area at the planned utilization,
# for the partition row with its channels, and for the south strip, the
# partitions and the 84 um result SRAMs stacked up the die. The area's
# height is rounded down to the grid, as the partition's sides are, so the
# utilization lands at or just above the plan's: rounded up, the top of
# c02af53 came out 12.6 um2 over its outline.
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set core_area [expr {($std_area * $area_growth + $macro_area) / $core_utilization}]
set area_height [expr {sqrt($core_area * $aspect_ratio) + 2.0 * $core_margin}]
set stack_height [expr {2.0 * $core_margin + $south_strip + $rank_height + $sram_height + 2.0 * $macro_halo}]
set row_width [expr {2.0 * $core_margin + 4.0 * $rank_width + 3.0 * $partition_channel}]
set die_height [expr {max(0.54 * floor($area_height / 0.54 + 1e-9), [snap [expr {max($stack_height, $row_width * $aspect_ratio)}] 0.54])}]
set die_width [expr {$die_height / $aspect_ratio}]
puts [format "Top outline %.2f x %.2f um (area %.1f, stack %.1f, row %.1f um)" $die_width $die_height $area_height $stack_height $row_width]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions in rank order along the south edge, after a west strip that
# holds the clock entry, test muxes, reset synchronizers and register
# logic. The outline's spare width lies east of rank 3, away from the
# clock and register pins.
# Origins sit on a 0.432 um grid in x and 4.32 um in y, so the partitions'
# rows, sites and pin tracks line up with the top's.
set partition_y [snap [expr {$core_margin + $south_strip}] 4.32]
for {set rank 0} {$rank < 4} {incr rank} {
  set x [expr {$core_margin + $west_strip + $rank * ($rank_width + $partition_channel)}]
  set column_x($rank) [expr {0.432 * floor($x / 0.432)}]
  place_macro -macro_name [$partition($rank) getName] -location [list $column_x($rank) $partition_y] -orientation R0
}

# Memories by data flow
# A result SRAM belongs to the partition whose flush data it stores, an
# index regfile to the host index bits that it writes, and a readout
# regfile to the host result bits that it feeds.
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram_256x128 {
      set sources [reached [$inst findITerm {wd_in[0]}] back]
      set rank ""
      for {set candidate 0} {$candidate < 4} {incr candidate} {
        if {[$partition($candidate) getName] in $sources} {
          set rank $candidate
        }
      }
      if {$rank eq ""} {
        fail "result SRAM [$inst getName] traces to no partition"
      }
      lappend srams($rank) $inst
    }
    fakeregfile_128x64 - fakeregfile_64x64 {
      if {$master eq "fakeregfile_128x64"} {
        set ports [reached [$inst findITerm {wdata_in[0]}] back]
        set pattern {host_idx_data\[([0-9]+)\]}
      } else {
        set ports [reached [$inst findITerm {rdata_out[0]}] forward]
        set pattern {host_res_data\[([0-9]+)\]}
      }
      if {![regexp $pattern $ports -> bit]} {
        fail "regfile [$inst getName] traces to no host data bit"
      }
      set regfiles([expr {$bit / 64}],$master) $inst
    }
  }
}

# Memory columns near the north edge
# The SRAM pair faces a logic channel with its pin edges (west one MY, east
# one R0), and the two regfiles stand east of the pair with their pins
# facing a second channel.
set macro_top [expr {$die_height - $core_margin - $macro_halo}]
for {set rank 0} {$rank < 4} {incr rank} {
  if {![info exists srams($rank)] || [llength $srams($rank)] != 2} {
    fail "partition $rank has no SRAM pair"
  }
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams($rank)] west east
  set west_x [snap [expr {$column_x($rank) + $macro_halo}] 0.432]
  set east_x [snap [expr {$west_x + $sram_width + $sram_channel}] 0.432]
  set sram_y [expr {0.27 * floor(($macro_top - $sram_height) / 0.27)}]
  place_macro -macro_name [$west getName] -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $sram_y] -orientation R0

  set regfile_x [snap [expr {$east_x + $sram_width + $regfile_channel}] 0.432]
  set regfile_top $macro_top
  foreach master {fakeregfile_128x64 fakeregfile_64x64} {
    if {![info exists regfiles($rank,$master)]} {
      fail "column $rank has no $master"
    }
    set inst $regfiles($rank,$master)
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set y [expr {0.27 * floor(($regfile_top - $height) / 0.27)}]
    place_macro -macro_name [$inst getName] -location [list $regfile_x $y] -orientation R0
    set regfile_top [expr {$y - 2.0 * $macro_halo}]
  }
  if {$regfile_x + $width + $macro_halo > $column_x($rank) + $rank_width + $partition_channel} {
    fail "memory column $rank is wider than its partition"
  }
}

# DFI pins straight below the partition pins that they feed
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^dfi([0-3])_(.*)$} $name -> rank rest] || [string match clk* $rest]} {
    continue
  }
  set pin_box [[$partition($rank) findITerm dfi_$rest] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer [dict get $pin_layers vertical] -location [list $x 0] -pin_size {0.024 0.5} -force_to_die_boundary
}

# Host pins
# Data bits stand above their own columns. The control pins stand above
# the channel between columns 1 and 2, where the link fetchers and the
# readout sequencer sit.
for {set rank 0} {$rank < 4} {incr rank} {
  set column_pins {}
  for {set bit [expr {64 * $rank}]} {$bit < 64 * $rank + 64} {incr bit} {
    lappend column_pins "host_idx_data\[$bit\]" "host_res_data\[$bit\]"
  }
  set x_end [expr {$column_x($rank) + $rank_width}]
  set_io_pin_constraint -pin_names $column_pins -region top:$column_x($rank)-$x_end
}
set middle [expr {$column_x(2) - $partition_channel / 2.0}]
set host_control {}
set west_pins {}
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {[string match host_* $name] && ![string match host_idx_data* $name] && ![string match host_res_data* $name]} {
    lappend host_control $name
  } elseif {![string match host_* $name] && ![regexp {^dfi[0-3]_} $name]} {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $host_control -region top:[expr {$middle - 30.0}]-[expr {$middle + 30.0}]
# The west clock pins face the channel between the partition row and the
# memory columns, where the trunks run east. host_clk enters on the north
# edge beside the host control pins, above the host_clk flops.
set channel_low [expr {$partition_y + $rank_height}]
set channel_high [expr {$macro_top - $sram_height}]
set clock_pins {}
set other_pins {}
foreach name $west_pins {
  if {[regexp {^(core|cfg|scan)_clk$|^dfi_clk[0-3]$} $name]} {
    lappend clock_pins $name
  } else {
    lappend other_pins $name
  }
}
if {[llength $clock_pins] != 7} {
  fail "found [llength $clock_pins] west clock pins, not 7"
}
set_io_pin_constraint -pin_names $clock_pins -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names $other_pins -region left:*
place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical]
