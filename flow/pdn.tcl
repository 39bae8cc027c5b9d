# Power grid stage
source flow/openroad.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$block/pdn.tcl
pdngen

# Grid connectivity
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/grid_$net.txt]} {
    fail "$net grid is not connected, see $report_dir/grid_$net.txt"
  }
}

save_stage pdn
