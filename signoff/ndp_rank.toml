include = "signoff/ndp_rank.limits.toml"
design = "designs/ndp_rank.json"

[files]
synth = "build/ndp_rank/synth.v"
odb = "build/ndp_rank/final.odb"
gds = "build/ndp_rank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ndp_rank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ndp_rank.shift.sdc"]

# Partition budgets, derived from the top's in doc/constraints.rst
[[timing.port]]
name = ["dfi_c*", "dfi_rddata*", "dfi_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.880]
output_ns = [0.0, 0.880]

[[timing.port]]
name = ["lk_*", "fl_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cfg_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["scan_*", "lk_*", "fl_*", "cfg_*", "own_*", "dfi_c*", "dfi_rddata*"]
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The top's bench holds every SRAM and regfile
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Crossings between core_clk and dfi_clk
# Yosys names each Gray pointer register after the synchronizer input that it
# drives, so the pointers go by u_sync.d_reg here.
[[crossing]]
scheme = "synchroniser"
from = ["u_lookup_fifo.g_*_sync*.u_sync.d_reg", "u_read_fifo.g_*_sync*.u_sync.d_reg"]
reason = "Gray pointers of the lookup FIFO and the read-data FIFO, each bit through ndp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_flush_reg", "dfi_down_reg", "flush_done_reg", "dfi_busy_reg", "u_cfg_copy.update_toggle_reg"]
reason = "flush handshake and peer status levels, and the timing update toggle, each through ndp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_lookup_fifo.g_entry*.word*_reg"]
gated_by = ["u_lookup_fifo.g_write_sync*.u_sync.d_reg"]
reason = "lookup FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_read_fifo.g_word*.word*_reg"]
gated_by = ["u_read_fifo.g_write_sync*.u_sync.d_reg"]
reason = "read-data FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["core_t*_reg", "core_rd_latency*_reg", "core_ref_limit*_reg", "core_set_valid_reg"]
gated_by = ["u_cfg_copy.update_toggle_reg"]
reason = "the core side's held timing copy and its valid flag are a held bus: they move two core_clk cycles before an update toggle flip and not again until eight cycles after it, and the dfi side captures them on the synchronized toggle. The valid flag also falls in a core reset, so the dfi side passes it through a second flop before using it"

# Ownership port, asynchronous from host_clk at the top
[[crossing]]
scheme = "synchroniser"
from = ["own_req", "own_host_rst_n"]
reason = "host_clk levels, each through ndp_sync"

[[crossing]]
scheme = "qualified"
from = ["own_grant_timer", "own_grant_postponed"]
gated_by = ["own_req"]
reason = "held from before own_req rises and loaded on its synchronized edge"

# core_rst_n and dfi_rst_n arrive already synchronized from the top and are
# timed as inputs of their own domains, so they need no entry here.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

