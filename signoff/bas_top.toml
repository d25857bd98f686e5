# --------------------------------------------------------------
# bas_top.toml : Sign-off configuration of the top level
# --------------------------------------------------------------

include = "signoff/bas_top.limits.toml"
design  = "designs/bas_top.json"
patience = 4

# Views of the hardened partition: its final views for sign-off; CI points
# this at the views taken from the placed partition.
[vars]
lane_views = "build/bas_lane/views"

[files]
synth = "build/bas_top/results/asap7/bas_top/base/1_2_yosys.v"
odb   = "build/bas_top/results/asap7/bas_top/base/6_final.odb"
gds   = "build/bas_top/results/asap7/bas_top/base/6_final.gds"

[power]
# The workload loads the map at the sign-off period of the APB clock
workload = "test=workload +apb_load_ns=10"
# The M8 and M9 mesh is fed from bumps on a 50 um pitch for each rail.
# The source list below is written by flow/bas_top/bump_sources.py from
# the top database (openroad -python flow/bas_top/bump_sources.py ODB).
sources.VDD = [
  ["M9", 9.080, 19.000],
  ["M9", 9.080, 25.000],
  ["M9", 9.080, 31.000],
  ["M9", 9.080, 69.000],
  ["M9", 9.080, 75.000],
  ["M9", 9.080, 81.000],
  ["M9", 9.080, 119.000],
  ["M9", 9.080, 125.000],
  ["M9", 9.080, 131.000],
  ["M9", 9.080, 169.000],
  ["M9", 9.080, 175.000],
  ["M9", 9.080, 181.000],
  ["M9", 59.080, 19.000],
  ["M9", 59.080, 25.000],
  ["M9", 59.080, 31.000],
  ["M9", 59.080, 69.000],
  ["M9", 59.080, 75.000],
  ["M9", 59.080, 81.000],
  ["M9", 59.080, 119.000],
  ["M9", 59.080, 125.000],
  ["M9", 59.080, 131.000],
  ["M9", 59.080, 169.000],
  ["M9", 59.080, 175.000],
  ["M9", 59.080, 181.000],
  ["M9", 109.080, 19.000],
  ["M9", 109.080, 25.000],
  ["M9", 109.080, 31.000],
  ["M9", 109.080, 69.000],
  ["M9", 109.080, 75.000],
  ["M9", 109.080, 81.000],
  ["M9", 109.080, 119.000],
  ["M9", 109.080, 125.000],
  ["M9", 109.080, 131.000],
  ["M9", 109.080, 169.000],
  ["M9", 109.080, 175.000],
  ["M9", 109.080, 181.000],
  ["M9", 159.080, 19.000],
  ["M9", 159.080, 25.000],
  ["M9", 159.080, 31.000],
  ["M9", 159.080, 69.000],
  ["M9", 159.080, 75.000],
  ["M9", 159.080, 81.000],
  ["M9", 159.080, 119.000],
  ["M9", 159.080, 125.000],
  ["M9", 159.080, 131.000],
  ["M9", 159.080, 169.000],
  ["M9", 159.080, 175.000],
  ["M9", 159.080, 181.000],
  ["M9", 209.080, 19.000],
  ["M9", 209.080, 25.000],
  ["M9", 209.080, 31.000],
  ["M9", 209.080, 69.000],
  ["M9", 209.080, 75.000],
  ["M9", 209.080, 81.000],
  ["M9", 209.080, 119.000],
  ["M9", 209.080, 125.000],
  ["M9", 209.080, 131.000],
  ["M9", 209.080, 169.000],
  ["M9", 209.080, 175.000],
  ["M9", 209.080, 181.000],
  ["M9", 259.080, 19.000],
  ["M9", 259.080, 25.000],
  ["M9", 259.080, 31.000],
  ["M9", 259.080, 69.000],
  ["M9", 259.080, 75.000],
  ["M9", 259.080, 81.000],
  ["M9", 259.080, 119.000],
  ["M9", 259.080, 125.000],
  ["M9", 259.080, 131.000],
  ["M9", 259.080, 169.000],
  ["M9", 259.080, 175.000],
  ["M9", 259.080, 181.000],
  ["M9", 309.080, 19.000],
  ["M9", 309.080, 25.000],
  ["M9", 309.080, 31.000],
  ["M9", 309.080, 69.000],
  ["M9", 309.080, 75.000],
  ["M9", 309.080, 81.000],
  ["M9", 309.080, 119.000],
  ["M9", 309.080, 125.000],
  ["M9", 309.080, 131.000],
  ["M9", 309.080, 169.000],
  ["M9", 309.080, 175.000],
  ["M9", 309.080, 181.000],
  ["M9", 359.080, 19.000],
  ["M9", 359.080, 25.000],
  ["M9", 359.080, 31.000],
  ["M9", 359.080, 69.000],
  ["M9", 359.080, 75.000],
  ["M9", 359.080, 81.000],
  ["M9", 359.080, 119.000],
  ["M9", 359.080, 125.000],
  ["M9", 359.080, 131.000],
  ["M9", 359.080, 169.000],
  ["M9", 359.080, 175.000],
  ["M9", 359.080, 181.000],
  ["M9", 409.080, 19.000],
  ["M9", 409.080, 25.000],
  ["M9", 409.080, 31.000],
  ["M9", 409.080, 69.000],
  ["M9", 409.080, 75.000],
  ["M9", 409.080, 81.000],
  ["M9", 409.080, 119.000],
  ["M9", 409.080, 125.000],
  ["M9", 409.080, 131.000],
  ["M9", 409.080, 169.000],
  ["M9", 409.080, 175.000],
  ["M9", 409.080, 181.000],
  ["M9", 459.080, 19.000],
  ["M9", 459.080, 25.000],
  ["M9", 459.080, 31.000],
  ["M9", 459.080, 69.000],
  ["M9", 459.080, 75.000],
  ["M9", 459.080, 81.000],
  ["M9", 459.080, 119.000],
  ["M9", 459.080, 125.000],
  ["M9", 459.080, 131.000],
  ["M9", 459.080, 169.000],
  ["M9", 459.080, 175.000],
  ["M9", 459.080, 181.000],
  ["M9", 509.080, 19.000],
  ["M9", 509.080, 25.000],
  ["M9", 509.080, 31.000],
  ["M9", 509.080, 69.000],
  ["M9", 509.080, 75.000],
  ["M9", 509.080, 81.000],
  ["M9", 509.080, 119.000],
  ["M9", 509.080, 125.000],
  ["M9", 509.080, 131.000],
  ["M9", 509.080, 169.000],
  ["M9", 509.080, 175.000],
  ["M9", 509.080, 181.000],
]
sources.VSS = [
  ["M9", 31.080, 44.000],
  ["M9", 31.080, 50.000],
  ["M9", 31.080, 56.000],
  ["M9", 31.080, 94.000],
  ["M9", 31.080, 100.000],
  ["M9", 31.080, 106.000],
  ["M9", 31.080, 144.000],
  ["M9", 31.080, 150.000],
  ["M9", 31.080, 156.000],
  ["M9", 31.080, 194.000],
  ["M9", 31.080, 200.000],
  ["M9", 31.080, 204.479],
  ["M9", 81.080, 44.000],
  ["M9", 81.080, 50.000],
  ["M9", 81.080, 56.000],
  ["M9", 81.080, 94.000],
  ["M9", 81.080, 100.000],
  ["M9", 81.080, 106.000],
  ["M9", 81.080, 144.000],
  ["M9", 81.080, 150.000],
  ["M9", 81.080, 156.000],
  ["M9", 81.080, 194.000],
  ["M9", 81.080, 200.000],
  ["M9", 81.080, 204.479],
  ["M9", 131.080, 44.000],
  ["M9", 131.080, 50.000],
  ["M9", 131.080, 56.000],
  ["M9", 131.080, 94.000],
  ["M9", 131.080, 100.000],
  ["M9", 131.080, 106.000],
  ["M9", 131.080, 144.000],
  ["M9", 131.080, 150.000],
  ["M9", 131.080, 156.000],
  ["M9", 131.080, 194.000],
  ["M9", 131.080, 200.000],
  ["M9", 131.080, 204.479],
  ["M9", 181.080, 44.000],
  ["M9", 181.080, 50.000],
  ["M9", 181.080, 56.000],
  ["M9", 181.080, 94.000],
  ["M9", 181.080, 100.000],
  ["M9", 181.080, 106.000],
  ["M9", 181.080, 144.000],
  ["M9", 181.080, 150.000],
  ["M9", 181.080, 156.000],
  ["M9", 181.080, 194.000],
  ["M9", 181.080, 200.000],
  ["M9", 181.080, 204.479],
  ["M9", 231.080, 44.000],
  ["M9", 231.080, 50.000],
  ["M9", 231.080, 56.000],
  ["M9", 231.080, 94.000],
  ["M9", 231.080, 100.000],
  ["M9", 231.080, 106.000],
  ["M9", 231.080, 144.000],
  ["M9", 231.080, 150.000],
  ["M9", 231.080, 156.000],
  ["M9", 231.080, 194.000],
  ["M9", 231.080, 200.000],
  ["M9", 231.080, 204.479],
  ["M9", 281.080, 44.000],
  ["M9", 281.080, 50.000],
  ["M9", 281.080, 56.000],
  ["M9", 281.080, 94.000],
  ["M9", 281.080, 100.000],
  ["M9", 281.080, 106.000],
  ["M9", 281.080, 144.000],
  ["M9", 281.080, 150.000],
  ["M9", 281.080, 156.000],
  ["M9", 281.080, 194.000],
  ["M9", 281.080, 200.000],
  ["M9", 281.080, 204.479],
  ["M9", 331.080, 44.000],
  ["M9", 331.080, 50.000],
  ["M9", 331.080, 56.000],
  ["M9", 331.080, 94.000],
  ["M9", 331.080, 100.000],
  ["M9", 331.080, 106.000],
  ["M9", 331.080, 144.000],
  ["M9", 331.080, 150.000],
  ["M9", 331.080, 156.000],
  ["M9", 331.080, 194.000],
  ["M9", 331.080, 200.000],
  ["M9", 331.080, 204.479],
  ["M9", 381.080, 44.000],
  ["M9", 381.080, 50.000],
  ["M9", 381.080, 56.000],
  ["M9", 381.080, 94.000],
  ["M9", 381.080, 100.000],
  ["M9", 381.080, 106.000],
  ["M9", 381.080, 144.000],
  ["M9", 381.080, 150.000],
  ["M9", 381.080, 156.000],
  ["M9", 381.080, 194.000],
  ["M9", 381.080, 200.000],
  ["M9", 381.080, 204.479],
  ["M9", 431.080, 44.000],
  ["M9", 431.080, 50.000],
  ["M9", 431.080, 56.000],
  ["M9", 431.080, 94.000],
  ["M9", 431.080, 100.000],
  ["M9", 431.080, 106.000],
  ["M9", 431.080, 144.000],
  ["M9", 431.080, 150.000],
  ["M9", 431.080, 156.000],
  ["M9", 431.080, 194.000],
  ["M9", 431.080, 200.000],
  ["M9", 431.080, 204.479],
  ["M9", 481.080, 44.000],
  ["M9", 481.080, 50.000],
  ["M9", 481.080, 56.000],
  ["M9", 481.080, 94.000],
  ["M9", 481.080, 100.000],
  ["M9", 481.080, 106.000],
  ["M9", 481.080, 144.000],
  ["M9", 481.080, 150.000],
  ["M9", 481.080, 156.000],
  ["M9", 481.080, 194.000],
  ["M9", 481.080, 200.000],
  ["M9", 481.080, 204.479],
]

[[mode]]
name = "func"
sdc  = ["constraints/bas_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bas_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan ports get a fifth of the shift period
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 20]
output_pct = [0, 20]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request", "u_core_regs.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake, each through bas_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_rst_sync_core.catch_n", "u_rst_sync_core_apb.catch_n"]
reason = "the core reset asserts asynchronously and is released through bas_reset_sync in the core and APB domains"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_presetn"]
to     = ["u_rst_sync_apb.catch_n", "u_rst_sync_apb_core.catch_n"]
reason = "the APB reset asserts asynchronously and is released through bas_reset_sync in the APB and core domains"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_word", "u_apb_regs.request_write", "u_apb_regs.request_data", "u_apb_regs.request_strobe"]
reason = "held from before the request rises until the acknowledge returns, and used by the core only after the request passes u_core_regs.u_sync_request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.g_stage_word[*].g_byte[*].byte_q"]
reason = "staging words change only in an APB write, which cannot start before a commit's acknowledge returns; the core writes them into the map SRAMs only on a commit seen through u_core_regs.u_sync_request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data", "u_core_regs.error"]
reason = "loaded before the acknowledge rises, and sampled by the APB side only after the acknowledge passes u_apb_regs.u_sync_acknowledge"

[[crossing]]
scheme = "other"
from   = ["lane*_rst_n"]
to     = ["u_lane*.lane_rst_n"]
reason = "each lane reset goes straight to its partition, whose own bas_reset_sync releases it in the lane domain"

[[crossing]]
scheme = "other"
from   = ["u_rst_pipe_lane*.stage_n"]
to     = ["u_lane*.core_rst_n"]
reason = "the synchronous core reset also clears each partition's lane side through the partition's own bas_reset_sync, which catches it asynchronously"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macro_models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "bas_lane"
lef  = "$lane_views/bas_lane.lef"
gds  = "build/bas_lane/results/asap7/bas_lane/base/6_final.gds"
lib  = { slow = "$lane_views/bas_lane_slow.lib", typical = "$lane_views/bas_lane_typical.lib", fast = "$lane_views/bas_lane_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched in the flow after floorplan"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "pprot carries no meaning for this slave"

# Abstract and timing views handed to integration, as make handoff builds
# them
[[rebuilt]]
committed = "views/bas_top/bas_top.lef"
built     = "build/handoff/bas_top/bas_top.lef"

[[rebuilt]]
committed = "views/bas_top/bas_top_*.lib"
built     = "build/handoff/bas_top/bas_top_*.lib"

# Power aim of release 1.1: every SRAM clock is gated by its enable, and
# the tile's figure at TT on the workload is held to 135 mW, 30% below
# release 1.0's 193.0 mW (103.7 mW expected; specification, section 8)
[[goal]]
figure = "power_mw"
max    = 135.0

# Cell area aim of release 1.1: below release 1.0's 4,151.2 um2, through
# fewer hold cells at the top
[[goal]]
figure = "cell_area_um2"
max    = 4151.2
