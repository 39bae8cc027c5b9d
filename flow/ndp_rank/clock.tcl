# Partition clock trees
# core_clk and dfi_clk each get a tree from their north pins. The plan
# allows the partition's sinks at most 590 ps of insertion and 30 ps of
# spread. LVT buffers and the M5 clock wire estimate keep the insertion well
# under the cap, so the spread is what binds.
set tree_clocks {core_clk dfi_clk}

# Small clusters suit core_clk, which fans out through many small gated
# groups (lane loops, lookup entries, held data). The tree builder takes one
# call a session, so both trees share these settings.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 50 \
  -balance_levels \
  -repair_clock_nets

# Leaf delay after the tree: the free flops are brought within 20 ps of
# the latest gated word. BUFx4 adds about 25 ps at SS.
set leaf_window 20
set leaf_delay_cell BUFx4_ASAP7_75t_L
set leaf_rounds 8
