# Floorplan stage
source flow/openroad.tcl
read_views
read_corners SS
read_verilog $out_dir/synth.v
link_design $design

# Area to place
# Flops are counted at the size of their scan twins, which replace them
# after this stage.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set std_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
puts [format "Standard cells with scan %.1f um2, macros %.1f um2" $std_area $macro_area]

# Outline, macros and pins
source flow/$block/floorplan.tcl

# Tie cells
# Synthesis leaves one tie cell a level for each constant, and repair never
# buffers a constant net, so each tied pin gets a tie cell of its own.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# A tie cell lands on its load pin, which for a memory lies inside the
# macro, off every row and rail, and the grid check then finds its supply
# pins open. Such ties are left to global placement.
set macro_boxes {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$db_block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setPlacementStatus NONE
      break
    }
  }
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Outline report
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die_um          %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core_um         %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "std_area_um2    %.1f" $std_area]
puts $report [format "macro_area_um2  %.1f" $macro_area]
puts $report [format "planned_util    %.3f" [expr {($std_area * $area_growth + $macro_area) * $dbu * $dbu / double([$core area])}]]
close $report

save_stage floorplan
