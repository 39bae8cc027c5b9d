# Design repair, detailed placement and the placed timing report
source flow/openroad.tcl
load_stage global_place

read_constraints $::env(SDC)
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
estimate_parasitics -placement

# Repair runs with the test controls free, which the functional SDC holds
# at 0, because repair leaves a constant net unbuffered. The report below
# holds them at 0 again.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
global_connect
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# Timing at SS
set_case_analysis 0 $test_controls
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_timing.txt
report_tns >> $report_dir/place_timing.txt
report_worst_slack -min >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $report_dir/place_timing.txt
report_checks -path_delay min -group_path_count 3 >> $report_dir/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# Utilization of standard cells and macros over the core
set db_block [ord::get_db_block]
set square_microns [expr {double([$db_block getDbUnitsPerMicron]) ** 2}]
set cell_area 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set report [open $report_dir/place_area.txt w]
puts $report [format "cell_area_um2   %.1f" [expr {$cell_area / $square_microns}]]
puts $report [format "core_area_um2   %.1f" [expr {[[$db_block getCoreArea] area] / $square_microns}]]
puts $report [format "utilization     %.3f" [expr {$cell_area / [[$db_block getCoreArea] area]}]]
puts $report [format "instances       %d" [llength [$db_block getInsts]]]
close $report

save_stage place
