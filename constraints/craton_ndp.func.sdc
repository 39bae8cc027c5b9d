# craton_ndp, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name host_clk -period 909 [get_ports host_clk]
create_clock -name dfi_clk0 -period 1818 [get_ports dfi_clk0]
create_clock -name dfi_clk1 -period 1818 [get_ports dfi_clk1]
create_clock -name dfi_clk2 -period 1818 [get_ports dfi_clk2]
create_clock -name dfi_clk3 -period 1818 [get_ports dfi_clk3]

# The clock unit divides core_clk by 2 and delivers the result on its own
# port, rising with every other core_clk edge
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
set_clock_uncertainty -setup 27.3 [get_clocks host_clk]
set_clock_uncertainty -setup 54.6 [get_clocks {dfi_clk0 dfi_clk1 dfi_clk2 dfi_clk3}]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and regfile macros have only a typical view, so they get 10%
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Test controls are held off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is idle outside shift. Holding it removes the deselected branch of
# every test clock mux from the analysis.
set_case_analysis 0 [get_ports scan_clk]

source /opt/signoff/sdc.tcl

# Host port
set host_clock [at_mean_arrival host_clk]
set host_inputs [get_ports {host_idx_valid host_idx_data host_res_ready host_grant_valid host_grant_rank host_grant_timer host_grant_postponed host_release_valid host_release_rank}]
set host_outputs [get_ports {host_idx_ready host_res_valid host_res_data host_res_last host_ack_valid host_ack_rank host_ack_timer host_ack_postponed host_ack_lost}]
set_input_delay {*}$host_clock -max 360 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 360 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# DFI slices
foreach rank {0 1 2 3} {
  set dfi_clock [at_mean_arrival dfi_clk$rank]
  set dfi_inputs [get_ports "dfi${rank}_rddata dfi${rank}_rddata_valid"]
  set dfi_outputs [get_ports "dfi${rank}_cs_n dfi${rank}_ca dfi${rank}_rddata_en"]
  set_input_delay {*}$dfi_clock -max 820 $dfi_inputs
  set_input_delay {*}$dfi_clock -min 0 $dfi_inputs
  set_output_delay {*}$dfi_clock -max 820 $dfi_outputs
  set_output_delay {*}$dfi_clock -min 0 $dfi_outputs
}

# AXI4-Lite
set axil_clock [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready axil_arvalid axil_araddr axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid axil_rdata axil_rresp}]
set_input_delay {*}$axil_clock -max 1250 $axil_inputs
set_input_delay {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max 1250 $axil_outputs
set_output_delay {*}$axil_clock -min 0 $axil_outputs

# Raw resets
# Asserted asynchronously and released through each domain's synchronizer.
# The release must reach the first stages within one period of their clock,
# and hold has no meaning for an asynchronous edge.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports host_rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports {dfi_rst_n0 dfi_rst_n1 dfi_rst_n2 dfi_rst_n3}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n host_rst_n dfi_rst_n0 dfi_rst_n1 dfi_rst_n2 dfi_rst_n3}]

# Scan ports
# In functional mode the tester holds scan_in and ignores scan_out. We time
# each chain's ports against its own clock with a nominal 250 ps outside, so
# they stay constrained without an exception. Chain 14r+c is rank r's chain c (0 to 8
# on dfi_clkr, 9 to 13 on core_clk), then 56 and 57 on host_clk, 58 to 61 on
# core_clk and 62 on cfg_clk. A partition chain leaves through a lockup
# latch, which passes its data on the falling edge, half a cycle after a
# flop would, so the tester strobes those 56 scan_out ports on the falling
# edge too. Against the rising edge, half a cycle from rank 3's latch to the
# west edge missed by 161 ps at global route on a trial top with the 250 ps
# outside, and by 82 ps with none.
set core_clock [at_mean_arrival core_clk]
set chain_clocks {}
foreach rank {0 1 2 3} {
  set dfi_clock [at_mean_arrival dfi_clk$rank]
  for {set chain 0} {$chain < 14} {incr chain} {
    lappend chain_clocks [expr {$chain < 9 ? $dfi_clock : $core_clock}]
  }
}
lappend chain_clocks $host_clock $host_clock $core_clock $core_clock $core_clock $core_clock $axil_clock
set chain 0
foreach chain_clock $chain_clocks {
  set_input_delay {*}$chain_clock -max 250 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set strobe [expr {$chain < 56 ? "-clock_fall" : ""}]
  set_output_delay {*}$chain_clock {*}$strobe -max 250 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock {*}$strobe -min 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# Crossings
# Gray pointers, toggles, levels and held buses only. Each bound is the
# receiving period, cut to the sending period where that is shorter, so that
# consecutive Gray codes or toggles can't overtake each other. Hold is
# meaningless on an asynchronous capture. core_clk and cfg_clk are
# synchronous and stay timed.
set core_side [get_clocks {core_clk cfg_clk}]
set dfi_clocks [get_clocks {dfi_clk0 dfi_clk1 dfi_clk2 dfi_clk3}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks host_clk] -to $core_side
set_false_path -hold -from [get_clocks host_clk] -to $core_side
set_max_delay 909 -ignore_clock_latency -from $core_side -to [get_clocks host_clk]
set_false_path -hold -from $core_side -to [get_clocks host_clk]
set_max_delay 1250 -ignore_clock_latency -from $dfi_clocks -to [get_clocks core_clk]
set_false_path -hold -from $dfi_clocks -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from $dfi_clocks -to [get_clocks host_clk]
set_false_path -hold -from $dfi_clocks -to [get_clocks host_clk]

# Ownership pins of the ranks
# own_ leaves the bridge's host_clk registers for each rank's dfi_clk
# synchronizers and held-bus registers. The rank's view carries its own part
# of each path as a setup arc on the pin, so these bounds cover the whole
# path. The levels get one host_clk period, like any other crossing from
# host_clk. The grant bus is loaded two dfi_clk edges after own_req reaches
# the first stage, so it gets one dfi_clk period.
set own_levels [get_pins {u_rank*/own_req u_rank*/own_host_rst_n}]
set own_grant [get_pins {u_rank*/own_grant_timer* u_rank*/own_grant_postponed*}]
set_max_delay 909 -ignore_clock_latency -to $own_levels
set_false_path -hold -to $own_levels
set_max_delay 1818 -ignore_clock_latency -to $own_grant
set_false_path -hold -to $own_grant

# The acknowledge and its refresh state return to host_clk synchronizers and
# the bridge's held-bus registers, inside the bound of any crossing from
# dfi_clk into host_clk. Naming the rank pins keeps that bound on them while
# the ranks are black boxes.
set own_returns [get_pins {u_rank*/own_owned u_rank*/own_ack_timer* u_rank*/own_ack_postponed*}]
set_max_delay 909 -ignore_clock_latency -through $own_returns
set_false_path -hold -through $own_returns
