# --------------------------------------------------------------
# bas_lane.toml : Sign-off configuration of the lane partition
# --------------------------------------------------------------

include = "signoff/bas_lane.limits.toml"
design  = "designs/bas_lane.json"

[files]
synth = "build/bas_lane/results/asap7/bas_lane/base/1_2_yosys.v"
odb   = "build/bas_lane/results/asap7/bas_lane/base/6_final.odb"
gds   = "build/bas_lane/results/asap7/bas_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/bas_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bas_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets of the partition, its share of the top's paths (derived in
# the partition SDC). Inputs are listed ahead of the dsk_ outputs.
[[timing.port]]
name     = "dsk_rd_en"
input_ns = [0.0, 0.65]

[[timing.port]]
name     = "dsk_align*"
input_ns = [0.0, 0.65]

[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "dsk_*"
output_ns = [0.0, 0.75]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 0.75]

# In shift mode lane_rst_n reaches the lane flops through the reset
# bypass as lane-domain data
[[timing.port]]
name     = "lane_rst_n"
modes    = ["shift"]
input_ns = [0.0, 0.2]

[[timing.port]]
name      = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# The top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macro_models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched in the flow after floorplan"

# Crossings between lane_clk and core_clk, all inside the partition
[[crossing]]
scheme = "synchroniser"
from   = ["u_eb.wr_gray_q", "u_eb.rd_gray_q"]
reason = "EB Gray pointers, one bit changing at each step and at the wrap; three flops into core_clk, two into lane_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_block_lock.lock_q", "u_am_lock.am_lock_q", "u_rst_sync_eb_lane.plain_n[1]"]
reason = "block lock, AM lock and the EB lane reset are levels, sampled in either state by three flops into core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_eb.g_entry[*].entry_q"]
to     = ["u_eb.rd_data_q"]
reason = "EB entries are held from their write until the synchronized write pointer has passed them, and read only behind it"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
to     = ["u_rst_sync_lane_core.catch_n"]
modes  = ["func"]
reason = "asynchronous lane reset, asserted at once and released through the core-domain reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_rst_sync_eb_lane.catch_n"]
modes  = ["func"]
reason = "core reset flushes the EB lane side, asserted at once and released through the lane-domain reset synchronizer"

# Partition bench at the deskew ports: aligns against both recorded starts,
# counted occupancies, lost entries and the elastic buffer at every pointer
[[extra_bench]]
top      = "bas_lane_tb"
files    = ["tb/bas_tb_pkg.sv", "tb/bas_lane_tb.sv"]
plusargs = ["+test=align", "+test=read", "+test=occupancy", "+test=loss", "+test=fill", "+test=align_marker", "+test=cut", "+test=relock", "+test=collide"]

# Abstract and timing views handed to integration, as make handoff builds
# them
[[rebuilt]]
committed = "views/bas_lane/bas_lane.lef"
built     = "build/handoff/bas_lane/bas_lane.lef"

[[rebuilt]]
committed = "views/bas_lane/bas_lane_*.lib"
built     = "build/handoff/bas_lane/bas_lane_*.lib"

# Power aim of release 1.1: the regfile clocks are gated by their enables,
# and the partition's figure at TT on the workload is held to 10.0 mW
# (16.86 mW in release 1.0, 7.43 mW expected; specification, section 8)
[[goal]]
figure = "power_mw"
max    = 10.0
