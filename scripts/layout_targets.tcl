# Utilization, channels, hold buffers and SLVT share of a level's layout
#   BLOCK=ndp_rank openroad -no_init -no_splash -exit scripts/layout_targets.tcl
# DB (an .odb, or a .def read with the flow's views) replaces
# build/BLOCK/final.odb, and REPORT_DIR replaces build/targets/BLOCK.

proc stop {text} {
  puts "layout_targets: $text"
  puts "FAIL layout_targets cannot_run 0"
  exit 1
}

if {![info exists ::env(BLOCK)] || $::env(BLOCK) ni {ndp_rank craton_ndp}} {
  stop "set BLOCK to ndp_rank or craton_ndp"
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
if {[catch {source flow/openroad.tcl} message]} {
  stop "flow set-up does not read: $message"
}

# Targets
# Utilization is a goal to meet, not a ceiling. The die is rounded to the row
# and site grid, which moves it by under 0.3 points (one 0.27 um row of the
# partition's 140), and the rest of the 1-point tolerance covers cells that
# repair adds or removes after the outline is fixed, about 1.7% of the cell
# area at 58%.
switch -- $block {
  ndp_rank {
    set target_utilization 58.0
    set hold_limit 8.0
  }
  craton_ndp {
    set target_utilization 52.0
    set hold_limit 10.0
  }
}
set utilization_tolerance 1.0
set channel_limit 12.0
set slvt_limit 35.0

set db_file $out_dir/final.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
if {![file isfile $db_file]} {
  stop "missing database $db_file"
}
set target_dir build/targets/$block
if {[info exists ::env(REPORT_DIR)]} {
  set target_dir $::env(REPORT_DIR)
}

if {[catch {read_views} message]} {
  stop "views do not read: $message"
}
if {[file extension $db_file] eq ".def"} {
  set failed [catch {read_def $db_file} message]
} else {
  set failed [catch {read_db $db_file} message]
}
if {$failed} {
  stop "$db_file does not read: $message"
}
set db_block [ord::get_db_block]
if {$db_block eq "NULL"} {
  stop "$db_file holds no block"
}

file mkdir $target_dir
set report [open $target_dir/layout_targets.txt w]
puts $report "$block from $db_file"
set failures 0

proc figure {name value} {
  global report
  puts "FIGURE $name $value"
  puts $report "FIGURE $name $value"
}

proc judge {name value low high} {
  global report failures
  if {$value < $low || $value > $high} {
    set limit [expr {$low == 0 ? $high : "$low..$high"}]
    set line "FAIL $name $value $limit"
    incr failures
  } else {
    set line "PASS $name"
  }
  puts $line
  puts $report $line
}

# Cell areas
# Taps count as standard cells, fill and decap don't. Macros and hardened
# partitions count towards utilization only. Hold buffers are the cells that
# repair_timing -hold names holdN, inside a kept module too. The leaf delay
# buffers that the tree stage inserts (clock_delay_*) are not hold buffers.
set dbu [expr {double([$db_block getDbUnitsPerMicron])}]
set std_area 0.0
set macro_area 0.0
set hold_area 0.0
set leaf_delay_area 0.0
set cells 0
set slvt 0
set hold_buffers 0
set partitions {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$master_name eq "ndp_rank"} {
      lappend partitions $inst
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp -nocase {fill|decap} $master_name]} {
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
  set name [$inst getName]
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  } elseif {[regexp {(^|/)clock_delay_} $name]} {
    set leaf_delay_area [expr {$leaf_delay_area + $area}]
  }
}
if {$cells == 0} {
  stop "$db_file holds no standard cells"
}
set core [$db_block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  stop "$db_file has no core area"
}

# Utilization, and the outline that the target gives
# The core keeps the flow's aspect ratio (height over width) and margin.
set utilization [format %.2f [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
figure std_cell_area_um2 [format %.1f $std_area]
figure macro_area_um2 [format %.1f $macro_area]
figure core_area_um2 [format %.1f $core_area]
figure utilization_pct $utilization
judge utilization $utilization [expr {$target_utilization - $utilization_tolerance}] [expr {$target_utilization + $utilization_tolerance}]

set target_core [expr {($std_area + $macro_area) / ($target_utilization / 100.0)}]
set core_height [expr {sqrt($target_core * $aspect_ratio)}]
set core_width [expr {$target_core / $core_height}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
figure target_die_width_um [format %.2f $die_width]
figure target_die_height_um [format %.2f $die_height]
figure target_die_area_um2 [format %.1f [expr {$die_width * $die_height}]]
set die [$db_block getDieArea]
figure die_area_um2 [format %.1f [expr {[$die dx] * [$die dy] / $dbu / $dbu}]]

# Channels between neighbouring partitions of the row
if {$block eq "craton_ndp"} {
  if {[llength $partitions] != 4} {
    stop "found [llength $partitions] ndp_rank partitions, not 4"
  }
  set row [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]]
  for {set index 1} {$index < 4} {incr index} {
    set west [[lindex $row [expr {$index - 1}] 1] getBBox]
    set east_inst [lindex $row $index 1]
    set east [$east_inst getBBox]
    if {[$west yMax] <= [$east yMin] || [$east yMax] <= [$west yMin]} {
      stop "[$east_inst getName] does not stand in one row with its west neighbour"
    }
    set channel [format %.2f [expr {([$east xMin] - [$west xMax]) / $dbu}]]
    set pair "[[lindex $row [expr {$index - 1}] 1] getName]_[$east_inst getName]"
    figure channel_um_$pair $channel
    judge channel_$pair $channel 0 $channel_limit
  }
}

# Hold buffers and SLVT cells
set hold_share [format %.2f [expr {100.0 * $hold_area / $std_area}]]
figure hold_buffers $hold_buffers
figure hold_buffer_area_um2 [format %.1f $hold_area]
figure leaf_delay_area_um2 [format %.1f $leaf_delay_area]
figure hold_buffer_area_pct $hold_share
judge hold_buffer_share $hold_share 0 $hold_limit

set slvt_share [format %.2f [expr {100.0 * $slvt / $cells}]]
figure cells $cells
figure slvt_cells $slvt
figure slvt_pct $slvt_share
judge slvt_share $slvt_share 0 $slvt_limit

close $report
if {$failures} {
  puts "layout_targets: $failures targets missed on $block, see $target_dir/layout_targets.txt"
  exit 1
}
