# ------------------------------------------------------------------
# config.mk : ORFS settings of the top level
# ------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON := $(PROJECT_ROOT)/flow/common
export TOP_FLOW    := $(PROJECT_ROOT)/flow/bas_top

export PLATFORM        = asap7
export DESIGN_NAME     = bas_top
export DESIGN_NICKNAME = bas_top

# ------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------

# Abstract and timing views of the hardened lane partition. Until the
# partition is final, flow/bas_top/lane_views.tcl writes them from its
# placed database; the final ones are build/bas_lane/views.
TOP_LANE_VIEWS       ?= $(PROJECT_ROOT)/build/bas_top/lane_views
export TOP_LANE_LEF     ?= $(TOP_LANE_VIEWS)/bas_lane.lef
export TOP_LANE_SLOW    ?= $(TOP_LANE_VIEWS)/bas_lane_slow.lib
export TOP_LANE_TYPICAL ?= $(TOP_LANE_VIEWS)/bas_lane_typical.lib
export TOP_LANE_FAST    ?= $(TOP_LANE_VIEWS)/bas_lane_fast.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

TOP_RTL_DIR ?= $(PROJECT_ROOT)/rtl/top
export VERILOG_FILES = $(sort $(wildcard $(TOP_RTL_DIR)/*.sv)) \
                       $(PROJECT_ROOT)/rtl/lib/bas_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/lib/bas_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/lib/bas_reset_pipe.sv \
                       $(PROJECT_ROOT)/rtl/lib/bas_sync.sv \
                       $(PROJECT_ROOT)/rtl/lib/bas_sram_map.sv \
                       $(PROJECT_ROOT)/rtl/lib/bas_sram_bank.sv

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock adder map (FAx1, HAxp5) is slow at SS, so abc maps adders itself.
export ADDER_MAP_FILE =

export SDC_FILE = $(PROJECT_ROOT)/constraints/bas_top.sdc
export TOP_SDC  = $(SDC_FILE)

# The shared scan and clock tree scripts read the level's SDC from LANE_SDC
export LANE_SDC = $(SDC_FILE)

# The partitions and SRAMs are black boxes with LEF and Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(TOP_LANE_LEF)
SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TOP_LANE_SLOW)

# Repair times every corner that sign-off checks hold at: global route read
# TT hold up to 52.9 ps better than sign-off in run top-r5, with no typical
# corner to repair it. The SRAMs have only a typical view, so every corner
# carries it.
export CORNERS            = slow typical fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_LANE_SLOW)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_LANE_TYPICAL)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_LANE_FAST)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The die follows the partition row: eight partitions 10 um apart with
# 5 um to the west, east and south edges, at an aspect ratio of 2.5.
export DIE_AREA  := $(shell python3 $(TOP_FLOW)/die_area.py die $(TOP_LANE_LEF))
export CORE_AREA := $(shell python3 $(TOP_FLOW)/die_area.py core $(TOP_LANE_LEF))

export FOOTPRINT_TCL     = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl

# Scan flops replace plain ones after the floorplan. Reset synchronizers,
# the core reset pipelines and synchronizer first stages stay plain.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export SCAN_EXCLUDE       = *u_rst_sync_* *u_rst_pipe_* */first_q*

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_post.tcl

# Placement and global route repair slew to 20% under the limit. Routed
# wires came out up to 17% slower than their estimates, and 71 pins ended
# over 320 ps at FF, up to 373 ps at SS, on a BUFx10 with 101 loads and a
# BUFx5 whose 9 loads span 138 um (run top-r3).
export SLEW_MARGIN = 20

# Nets of the tx_ready cone get buffer trees of local groups: at most 32
# loads within 40 um (half perimeter) on each first-level buffer
export TOP_FANOUT_LIMIT = 32
export TOP_FANOUT_SPAN  = 40

# The placement repair splits signal nets of more than 32 loads: one
# BUFx10 with 101 loads in u_core_regs reached 337.4 ps at FF after
# routing (run top-r4), the only data slew miss of that run
export PRE_RESIZE_TCL  = $(TOP_FLOW)/resize_pre.tcl
export TOP_MAX_FANOUT  = 32

# Top chains: [16] to [18] core domain, [19] APB domain. The partitions'
# chains run from their ports straight to the partition pins.
export SCAN_CHAINS      = core_clk 16 core_clk 17 core_clk 18 apb_pclk 19
export SCAN_CHAIN_LIMIT = 2500

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# The tree builder makes the register trees of core_clk and apb_pclk.
# The core clock trunk to the partitions, the lane clock buffers, a leaf
# buffer for each SRAM and the balance of the register tree against the
# partition's own tree are the top's (cts_post.tcl).
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Leaf clusters of 16 sinks within 30 um: at 30 and 60 um, 133 clock pins
# reached 132.9 ps of slew at TT against the specification's 60 ps, on
# leaves of up to 32 sinks spread over 60 um (run top-r1)
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 16 \
                                -sink_clustering_max_diameter 30 \
                                -distance_between_buffers 100 -branching_point_buffers_distance 100 \
                                -repair_clock_nets -root_buf BUFx12_ASAP7_75t_L \
                                -buf_list {$(CTS_BUF_LIST)}
# Longest leaf run, farthest leaf buffer from its sinks' centre and longest
# core clock trunk branch, in um. Runs of 30 um made the twins of long
# merge-band leaves the latest sinks (115.3 ps of skew over every sink at
# SS at global route); at 60 um only five leaves are split.
export TOP_LEAF_SPAN     = 60
export TOP_LEAF_PULL     = 10
export TOP_TRUNK_SEGMENT = 70

# Subtree balance of the top's own sinks after the tree (cts_post.tcl):
# window in ps with placement wires, LVT delay buffer and its delay at SS
# driving one clock buffer, rounds at most
export TOP_BALANCE_WINDOW = 24
export TOP_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export TOP_BALANCE_STEP   = 20
export TOP_BALANCE_ROUNDS = 12

# Lead of the mean partition sink over the mean top sink at the tree, in
# ps with placement wires. The routed gap came out about 8 ps (run top-r10)
# and 24.4 ps (run top-r11) later than the tree's, and every sink stays
# within 84 ps at SS for a routed gap of -15 to +10 ps, since the top
# sinks spread 68 ps and the partition sinks 59 ps (run top-r11, flat).
export TOP_BALANCE_LEAD = 15

# Repair margins before routing, from the flow's timer against sign-off's
# on the databases of run top-r5 (specification, section 3.6). At global
# route the flow read FF hold within 18.6 ps of sign-off on 95% of the
# endpoints under 50 ps, and at most 44.5 ps better on the long port paths
# into the partitions; it read setup up to 37.0 ps better on the tx_ready
# paths. Hold is therefore repaired to 20 ps, and to 50 ps on paths into
# the partitions, which get 30 ps more hold uncertainty at their clock pins
# while the tree and global route repair; setup is repaired to 40 ps.
export HOLD_SLACK_MARGIN        = 20
export SETUP_SLACK_MARGIN       = 40
export TOP_PARTITION_HOLD_EXTRA = 30

# Hold margin of the tx_ready paths, and the setup slack it must leave. The
# flow read their hold 9.4 to 23.4 ps worse than sign-off at FF, and their
# setup at the tree up to 92 ps better.
export TOP_TX_HOLD_MARGIN     = 0
export TOP_TX_SETUP_KEEP      = 100

# Partition tree latency where its view has no clock tree path (a view
# from the placed partition): the plan's share for the partition
export TOP_LANE_TREE_PS = 200

# SLVT cells with more setup slack than this go to LVT after each repair
export VT_SWAP_SLACK = 40
export VT_SWAP_KEEP  = 20

# ------------------------------------------------------------------
# Routing and finish
# ------------------------------------------------------------------

# Paths into the partitions get their hold margin while global route
# repairs (grt_pre.tcl). Afterwards that margin is taken off, and the SLVT
# picks with slack are swapped back before the guides are used. Clock nets
# keep the platform's M4 to M7: held to M4 and M5, the frame-bank write
# tree, whose gate sits between two SRAMs that block M4, came out 75 ps
# later than the rest at global route (run top-r6a).
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl

# The partition's GDS is merged as the block's. The SRAM and regfile
# abstracts have no layout.
TOP_LANE_GDS          ?= $(PROJECT_ROOT)/build/bas_lane/results/asap7/bas_lane/base/6_final.gds
export ADDITIONAL_GDS  = $(TOP_LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*

# M8 and M9 have no resistance in the platform, so drop analysis stops
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

export SKIP_REPORT_METRICS = 1
export NUM_CORES           = 10
