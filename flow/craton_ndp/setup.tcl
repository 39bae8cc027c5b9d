# Top level settings

set design craton_ndp
set child_blocks {ndp_rank}

# Synthesis
set synth_blackboxes {ndp_rank}
set synth_keep_modules {}
# Delay target: the top's fastest clock, host_clk
set synth_period_ps 909

# Floorplan
set core_utilization 0.52
set aspect_ratio 0.5
set core_margin 2.16
set area_growth 1.12
set top_routing_layer M7
# The global router gives the clock range only to clock nets that drive no
# flop. At the top those are the spine's nets alone, since the clock stage
# gives the tree builder's levels the signal range.
set clock_layers M6-M7
set clock_wire_layer M6
set pin_layers {horizontal M4 vertical M5}
set macro_halo 2.0
set partition_channel 10.0
set south_strip 5.0
set west_strip 24.0
set sram_channel 20.0
# The regfile channel carries the host data bits of its column between the
# north pins and the regfiles' west-edge pins, with their input flops,
# result skid flops and hold buffers. At 10 um its north end held 8.5 to 9
# signal pins per um2, and routing after the hold ECO left over a thousand
# shorts there, while the 25-um gap east of the regfiles stood nearly empty.
set regfile_channel 16.0

# Scan chains by domain
# The partitions' chains arrive through the RTL's lockup latches and are
# not stitched here.
set clock_ports {core_clk cfg_clk host_clk dfi_clk0 dfi_clk1 dfi_clk2 dfi_clk3}
set scan_chains {host_clk {56 57} core_clk {58 59 60 61} cfg_clk {62}}
set scan_chain_limit 1000

# Placement
set place_density 0.60

# Timing repair, margins in ps and the ceiling in percent of the core
set setup_margin 0
set hold_margin 10
set max_utilization 62
