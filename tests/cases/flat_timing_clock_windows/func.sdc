# Functional mode of the flat clock window case (ps, fF)
create_clock -name core_clk -period 1250 [get_ports core_clk]
foreach rank {0 1 2 3} {
  create_clock -name dfi_clk$rank -period 1818 [get_ports dfi_clk$rank]
}
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# Input delays long enough for hold at every flop, so the clock figures
# carry the only miss
set_input_delay -clock core_clk -max 400 [get_ports {data_in rank_data}]
set_input_delay -clock core_clk -min 300 [get_ports {data_in rank_data}]
foreach rank {0 1 2 3} {
  set_input_delay -clock dfi_clk$rank -max 820 [get_ports dfi${rank}_rddata]
  set_input_delay -clock dfi_clk$rank -min 500 [get_ports dfi${rank}_rddata]
}
