include = "signoff/craton_ndp.limits.toml"
design = "design.json"
# The top holds four partitions and 16 memories: every tool gets three times
# its usual time-out
patience = 3

[files]
synth = "build/craton_ndp/synth.v"
odb = "build/craton_ndp/final.odb"
gds = "build/craton_ndp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/craton_ndp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/craton_ndp.shift.sdc"]

# Ports beyond the specification's budgets
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["host_*", "axil_*", "dfi0_*", "dfi1_*", "dfi2_*", "dfi3_*"]
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "ndp_rank"
lef = "build/ndp_rank/ndp_rank.lef"
gds = "build/ndp_rank/final.gds"
lib = { slow = "build/ndp_rank/ndp_rank_SS.lib", typical = "build/ndp_rank/ndp_rank_TT.lib", fast = "build/ndp_rank/ndp_rank_FF.lib" }

# Gray pointers of the index queue and the readout FIFO
# Yosys names each pointer register after the synchronizer input that it
# drives, so the pointers go by u_sync.d_reg here.
[[crossing]]
scheme = "synchroniser"
from = ["u_index_write.u_free_sync.g_bit*.u_sync.d_reg", "u_index_read.u_write_sync.g_bit*.u_sync.d_reg", "u_readout.u_read_sync.g_bit*.u_sync.d_reg", "u_result_read.u_write_sync.g_bit*.u_sync.d_reg"]
reason = "Gray pointers, each bit through ndp_sync"

# Single levels
# lost_req and lost_taken are named after the synchronizer input that each drives.
[[crossing]]
scheme = "synchroniser"
from = ["hold_reg", "u_registers.g_rank*.u_owned_sync.d_reg", "u_registers.g_rank*.u_lost_sync.d_reg", "u_own_bridge.g_rank*.u_taken_sync.d_reg", "limit_valid_reg", "u_rank*/own_owned"]
reason = "single levels, each through ndp_sync in the receiving domain"

# Into the ranks
# The ranks are hardened, so the check doesn't see past their pins. Each
# rank takes own_req and own_host_rst_n through ndp_sync on dfi_clk and loads
# the grant fields on the synchronized edge of own_req; the partition's own
# crossings check verifies those structures inside the rank.
[[crossing]]
scheme = "other"
from = ["own_req[*]_reg", "own_grant_timer[*]_reg", "own_grant_postponed[*]_reg", "u_host_reset_sync.sync_stage[1]_reg"]
to = ["u_rank*.own_req", "u_rank*.own_grant_timer", "u_rank*.own_grant_postponed", "u_rank*.own_host_rst_n"]
reason = "host_clk levels and held grant fields into the ranks, synchronized and qualified inside each rank, where the partition's run verifies them"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_reset_sync.sync_stage[1]_reg", "u_dfi0_reset_sync.sync_stage[1]_reg", "u_dfi1_reset_sync.sync_stage[1]_reg", "u_dfi2_reset_sync.sync_stage[1]_reg", "u_dfi3_reset_sync.sync_stage[1]_reg"]
reason = "the abort controller and the ownership bridge see the synchronized host and dfi resets as levels, through ndp_sync"

# Regfile words cross inside the regfile macros, which take both clocks:
# the check doesn't see into a macro, so an entry for them matches nothing.
# The index regfiles are written on host_clk and read on core_clk only
# where the synchronized write pointer shows a written entry, and the
# readout regfiles the other way round; the bench's lookups and result
# reads pass through both, and signoff leaves the inside of macros to it.

# Ownership across the rank boundary
[[crossing]]
scheme = "qualified"
from = ["u_rank*/own_ack_timer", "u_rank*/own_ack_postponed"]
gated_by = ["u_rank*/own_owned"]
reason = "held from before own_owned falls and loaded on its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["limit_held[*]_reg"]
gated_by = ["limit_valid_reg"]
reason = "REF_LIMIT copy held on cfg_clk, loaded on host_clk only while the synchronized limit_valid is high; the copy changes only after limit_valid has been low for two cfg_clk cycles"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "host_rst_n", "dfi_rst_n0", "dfi_rst_n1", "dfi_rst_n2", "dfi_rst_n3"]
modes = ["func"]
reason = "raw resets, each released through ndp_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "host_rst_n", "dfi_rst_n0", "dfi_rst_n1", "dfi_rst_n2", "dfi_rst_n3"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["axil_rdata[27]", "axil_rdata[28]", "axil_rdata[29]", "axil_rdata[30]", "axil_rdata[31]", "axil_bresp[0]", "axil_rresp[0]"]
reason = "the widest register field is 27 bits, so read data bits 31 to 27 read as zero, and the port answers OKAY or SLVERR only, so bit 0 of each response is zero (Interface, AXI4-Lite register port and Registers)"

[[allow]]
what = "latch"
names = ["*u_latch"]
reason = "scan lockup latches between each rank chain and its scan_out port"

