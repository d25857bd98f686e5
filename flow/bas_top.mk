# ------------------------------------------------------------------
# bas_top.mk : Top-level targets, partition views to sign-off
# ------------------------------------------------------------------

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
TOP_WORK    ?= $(TOP_ROOT)/build/bas_top
TOP_CONFIG  := $(TOP_ROOT)/flow/bas_top/config.mk
TOP_RESULT   = $(TOP_WORK)/results/asap7/bas_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/bas_top/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/bas_top/base

# Views of the lane partition. The flow runs on views taken from the
# partition's placed database until its final views exist, and sign-off
# rebuilds the top on the final ones.
TOP_LANE_ODB   ?= $(TOP_ROOT)/build/bas_lane/results/asap7/bas_lane/base/3_place.odb
TOP_LANE_SDC   ?= $(TOP_ROOT)/constraints/bas_lane.sdc
TOP_LANE_VIEWS ?= $(TOP_ROOT)/build/bas_top/lane_views
TOP_FINAL_VIEWS = $(TOP_ROOT)/build/bas_lane/views
TOP_LANE_FILES  = $(TOP_LANE_VIEWS)/bas_lane.lef $(TOP_LANE_VIEWS)/bas_lane_slow.lib \
                  $(TOP_LANE_VIEWS)/bas_lane_typical.lib $(TOP_LANE_VIEWS)/bas_lane_fast.lib
TOP_LANE_GDS   ?= $(TOP_ROOT)/build/bas_lane/results/asap7/bas_lane/base/6_final.gds

# The platform sets DONT_USE_CELLS itself, so the list is given whole on
# the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_CORES ?= 10
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) TOP_LANE_GDS=$(TOP_LANE_GDS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)' NUM_CORES=$(TOP_CORES)

.PHONY: top-lane-views top-synth top-floorplan top-place top-cts top-route top-repeat top-trim top-eco top-final \
        top-place-timing top-clock-report top-final-views top-signoff top-clean

# ------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------

# The final views are the partition flow's own. Stand-in views are written
# here from its placed or clock tree database, one corner a session, so
# that the fast view keeps its own clock-to-output times.
ifneq ($(abspath $(TOP_LANE_VIEWS)),$(abspath $(TOP_FINAL_VIEWS)))

# In the project's Makefile the partition flow builds its database first
ifdef LANE_WORK
$(TOP_LANE_ODB): $(LANE_WORK)/place.done
endif

define top_lane_view
	mkdir -p $(TOP_LANE_VIEWS)
	$(TOP_ORFS) TOP_LANE_ODB=$(TOP_LANE_ODB) TOP_LANE_SDC=$(TOP_LANE_SDC) TOP_LANE_CORNER=$(1) \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/bas_top/lane_views.tcl RUN_LOG_NAME_STEM=lane_views_$(1) run
	test -s $(TOP_LANE_VIEWS)/bas_lane_$(1).lib
endef

$(TOP_LANE_VIEWS)/bas_lane_slow.lib: $(TOP_LANE_ODB) $(TOP_LANE_SDC) $(TOP_ROOT)/flow/bas_top/lane_views.tcl $(TOP_ROOT)/flow/common/view_limits.tcl
	$(call top_lane_view,slow)
	test -s $(TOP_LANE_VIEWS)/bas_lane.lef

$(TOP_LANE_VIEWS)/bas_lane.lef: $(TOP_LANE_VIEWS)/bas_lane_slow.lib

$(TOP_LANE_VIEWS)/bas_lane_typical.lib: $(TOP_LANE_ODB) $(TOP_LANE_SDC) $(TOP_ROOT)/flow/bas_top/lane_views.tcl $(TOP_ROOT)/flow/common/view_limits.tcl
	$(call top_lane_view,typical)

$(TOP_LANE_VIEWS)/bas_lane_fast.lib: $(TOP_LANE_ODB) $(TOP_LANE_SDC) $(TOP_ROOT)/flow/bas_top/lane_views.tcl $(TOP_ROOT)/flow/common/view_limits.tcl
	$(call top_lane_view,fast)

endif

top-lane-views: $(TOP_LANE_FILES)

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes. A .sum file
# is rewritten only then, and the next stage's sum includes this one. Each
# stage counts only its own section of config.mk. The partition views
# count from synthesis on, and the partition's GDS at the finish.
TOP_SECTION = $(TOP_WORK)/config/$(1).mk
TOP_FLOW    = $(TOP_ROOT)/flow/bas_top
TOP_COMMON  = $(TOP_ROOT)/flow/common

TOP_SYNTH_INPUTS = $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                   $(addprefix $(TOP_ROOT)/rtl/lib/,bas_clock_gate.sv bas_reset_sync.sv bas_reset_pipe.sv \
                     bas_sync.sv bas_sram_map.sv bas_sram_bank.sv) \
                   $(TOP_ROOT)/constraints/bas_top.sdc $(call TOP_SECTION,synth) $(TOP_LANE_FILES)
TOP_FLOORPLAN_INPUTS = $(TOP_WORK)/synth.sum $(call TOP_SECTION,floorplan) \
                       $(addprefix $(TOP_FLOW)/,die_area.py floorplan.tcl floorplan_post.tcl pdn.tcl) \
                       $(TOP_COMMON)/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_WORK)/floorplan.sum $(call TOP_SECTION,place) $(TOP_FLOW)/place_post.tcl $(TOP_FLOW)/resize_pre.tcl \
                   $(TOP_COMMON)/scan_stitch.tcl
TOP_CTS_INPUTS   = $(TOP_WORK)/place.sum $(call TOP_SECTION,cts) \
                   $(addprefix $(TOP_FLOW)/,cts_pre.tcl cts_post.tcl partition_hold.tcl) $(TOP_COMMON)/vt_swap.tcl
TOP_ROUTE_INPUTS = $(TOP_WORK)/cts.sum $(call TOP_SECTION,route) $(addprefix $(TOP_FLOW)/,grt_pre.tcl grt_post.tcl partition_hold.tcl) \
                   $(TOP_COMMON)/vt_swap.tcl
TOP_REPEAT_INPUTS = $(TOP_WORK)/route.sum $(TOP_COMMON)/eco_extract.tcl $(TOP_FLOW)/partition_repeat.tcl $(TOP_COMMON)/reroute.tcl
TOP_TRIM_INPUTS  = $(TOP_WORK)/repeat.sum $(TOP_COMMON)/eco_extract.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_COMMON)/reroute.tcl
TOP_ECO_INPUTS   = $(TOP_WORK)/trim.sum $(TOP_COMMON)/eco_extract.tcl $(TOP_COMMON)/eco.tcl
TOP_FINAL_INPUTS = $(TOP_WORK)/eco.sum $(TOP_FLOW)/layer_rc.tcl $(TOP_LANE_GDS)

define top_sum
	@mkdir -p $(dir $(1))
	@{ cat $(2); echo '$(TOP_DONT_USE)$(if $(3), $(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

.PHONY: top-force top-config
top-force:

# Sections of config.mk by their ruled titles
top-config:
	@mkdir -p $(TOP_WORK)/config
	@awk -v dir=$(TOP_WORK)/config 'BEGIN { part = "synth" } \
	  /^# Floorplan$$/ { part = "floorplan" } /^# Placement$$/ { part = "place" } \
	  /^# Clock tree and repair$$/ { part = "cts" } /^# Routing and finish$$/ { part = "route" } \
	  { print > (dir "/" part ".mk") }' $(TOP_CONFIG)

$(TOP_WORK)/synth.sum: top-force top-config $(TOP_LANE_FILES)
	$(call top_sum,$@,$(TOP_SYNTH_INPUTS))

$(TOP_WORK)/floorplan.sum: $(TOP_WORK)/synth.sum top-force top-config
	$(call top_sum,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_WORK)/place.sum: $(TOP_WORK)/floorplan.sum top-force top-config
	$(call top_sum,$@,$(TOP_PLACE_INPUTS))

$(TOP_WORK)/cts.sum: $(TOP_WORK)/place.sum top-force top-config
	$(call top_sum,$@,$(TOP_CTS_INPUTS))

$(TOP_WORK)/route.sum: $(TOP_WORK)/cts.sum top-force top-config
	$(call top_sum,$@,$(TOP_ROUTE_INPUTS))

$(TOP_WORK)/repeat.sum: $(TOP_WORK)/route.sum top-force
	$(call top_sum,$@,$(TOP_REPEAT_INPUTS),$(TOP_REPEAT_ARGS))

$(TOP_WORK)/trim.sum: $(TOP_WORK)/repeat.sum top-force
	$(call top_sum,$@,$(TOP_TRIM_INPUTS),$(TOP_TRIM_ARGS))

$(TOP_WORK)/eco.sum: $(TOP_WORK)/trim.sum top-force
	$(call top_sum,$@,$(TOP_ECO_INPUTS),$(TOP_ECO_ARGS))

$(TOP_WORK)/final.sum: $(TOP_WORK)/eco.sum top-force
	@test -s $(TOP_LANE_GDS) || { echo "bas_top.mk: no partition GDS at $(TOP_LANE_GDS)"; exit 1; }
	$(call top_sum,$@,$(TOP_FINAL_INPUTS))

# ------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------

# After synthesis each stage runs ORFS's do- targets, which read the last
# stage's database and leave the order of stages to the .sum files.

$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.sum
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(TOP_WORK)/floorplan.done: $(TOP_WORK)/synth.done $(TOP_WORK)/floorplan.sum
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/floorplan.done $(TOP_WORK)/place.sum
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

# Register trees, core clock trunk, lane clock buffers, repair and Vt swap
$(TOP_WORK)/cts.done: $(TOP_WORK)/place.done $(TOP_WORK)/cts.sum
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

# Global route, detailed route and filler cells. Global routing must end
# without overflow.
$(TOP_WORK)/route.done: $(TOP_WORK)/cts.done $(TOP_WORK)/route.sum
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	@grep -E "^Total[[:space:]]+[0-9]+[[:space:]]+[0-9]+[[:space:]]+[0-9.]+%" $(TOP_LOGS)/5_1_grt.log | tail -1 | grep -qE "[[:space:]]0 /[[:space:]]+0 /[[:space:]]+0[[:space:]]*$$" \
	  || { echo "bas_top.mk: global routing ends with overflow, or its report is missing"; exit 1; }
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repeaters ahead of partition data inputs whose routed slew exceeds
# REPEAT_SLEW ps (flow/bas_top/partition_repeat.tcl), 10 ps under the
# views' 80 ps, since this timer's extraction and sign-off's may differ.
# The route stage keeps its own database (5_3_fillcell.odb). With a
# repeater to add, the whole design is routed again in detail, so this
# stage comes before the ECO.
TOP_REPEAT_ARGS = REPEAT_PARTITION=bas_lane REPEAT_SLEW=70 REPEAT_SHARE=0.8 REPEAT_BUFFER=BUFx6f_ASAP7_75t_L \
                  REPEAT_ROUTE_RETRIES=3

$(TOP_WORK)/repeat.done: $(TOP_WORK)/route.done $(TOP_WORK)/repeat.sum
	rm -f $(TOP_RESULT)/5_4_repeat.odb $(TOP_RESULT)/repeat.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_repeat_extract \
	  ECO_ODB=$(TOP_RESULT)/5_3_fillcell.odb ECO_SPEF=$(TOP_RESULT)/repeat.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/partition_repeat.tcl RUN_LOG_NAME_STEM=5_4_repeat \
	  REPEAT_ODB=$(TOP_RESULT)/5_3_fillcell.odb REPEAT_SPEF=$(TOP_RESULT)/repeat.spef \
	  REPEAT_OUT=$(TOP_RESULT)/5_4_repeat.odb $(TOP_REPEAT_ARGS)
	test -s $(TOP_RESULT)/5_4_repeat.odb
	touch $@

# Routed trim of the top's own core clock sinks (flow/bas_top/clock_trim.tcl)
# to the plan's 40 ps: sinks more than TRIM_WINDOW ps before the latest
# get LVT delay buffers, and the whole design is routed again from its
# guides. The trim times one corner, SS, where the spread is widest.
TOP_TRIM_ARGS = TRIM_BUFFER=BUFx2_ASAP7_75t_L TRIM_STEP=20 TRIM_WINDOW=30 TRIM_ROUNDS=3 TRIM_ROUTE_RETRIES=3 \
                CORNERS=slow

$(TOP_WORK)/trim.done: $(TOP_WORK)/repeat.done $(TOP_WORK)/trim.sum
	rm -f $(TOP_RESULT)/5_5_trim.odb $(TOP_RESULT)/trim.spef $(TOP_RESULT)/trim_timed.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_trim_extract \
	  ECO_ODB=$(TOP_RESULT)/5_4_repeat.odb ECO_SPEF=$(TOP_RESULT)/trim.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/clock_trim.tcl RUN_LOG_NAME_STEM=5_5_trim \
	  TRIM_ODB=$(TOP_RESULT)/5_4_repeat.odb TRIM_SPEF=$(TOP_RESULT)/trim.spef \
	  TRIM_TIMED_SPEF=$(TOP_RESULT)/trim_timed.spef TRIM_OUT=$(TOP_RESULT)/5_5_trim.odb $(TOP_TRIM_ARGS)
	test -s $(TOP_RESULT)/5_5_trim.odb
	touch $@

# Vt swap ECO on the routed database, with sign-off's slew limit of
# 320 ps. The ECO result (5_6_eco.odb) becomes 5_route.odb, which
# the finish steps read. Hold paths within 15 ps count as missing: this
# timer read hold within 0.7 ps of sign-off at FF on run top-r5 and up to
# 12.0 ps better at SS, and a Benes path 14 ps better in run top-r1.
TOP_ECO_ARGS = ECO_SETUP_KEEP=50 ECO_HOLD_MARGIN=15 ECO_HOLD_KEEP=20 ECO_MAX_SLEW=320

$(TOP_WORK)/eco.done: $(TOP_WORK)/trim.done $(TOP_WORK)/eco.sum
	rm -f $(TOP_RESULT)/5_6_eco.odb $(TOP_RESULT)/eco.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract \
	  ECO_ODB=$(TOP_RESULT)/5_5_trim.odb ECO_SPEF=$(TOP_RESULT)/eco.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_6_eco \
	  ECO_ODB=$(TOP_RESULT)/5_5_trim.odb ECO_SPEF=$(TOP_RESULT)/eco.spef ECO_OUT=$(TOP_RESULT)/5_6_eco.odb \
	  $(TOP_ECO_ARGS)
	cp $(TOP_RESULT)/5_6_eco.odb $(TOP_RESULT)/5_route.odb
	touch $@

# Final database, netlist, SPEF and GDS with the partition's GDS merged
$(TOP_WORK)/final.done: $(TOP_WORK)/eco.done $(TOP_WORK)/final.sum
	rm -f $(TOP_RESULT)/6_*
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	test -s $(TOP_RESULT)/6_final.gds
	touch $@

top-synth:     $(TOP_WORK)/synth.done
top-floorplan: $(TOP_WORK)/floorplan.done
top-place:     $(TOP_WORK)/place.done
top-cts:       $(TOP_WORK)/cts.done
top-route:     $(TOP_WORK)/route.done
top-repeat:    $(TOP_WORK)/repeat.done
top-trim:      $(TOP_WORK)/trim.done
top-eco:       $(TOP_WORK)/eco.done
top-final:     $(TOP_WORK)/final.done

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Setup and hold after placement at SS with 5% OCV, func mode
TOP_TIMING_ODB ?= 3_place.odb
top-place-timing: $(TOP_WORK)/place.done
	$(TOP_ORFS) TOP_TIMING_ODB=$(TOP_TIMING_ODB) \
	  RUN_SCRIPT=$(TOP_FLOW)/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing run
	@grep -q "^core_clk wns" $(TOP_REPORTS)/timing_$(basename $(TOP_TIMING_ODB)).rpt || { echo "bas_top.mk: no core_clk summary in timing_$(basename $(TOP_TIMING_ODB)).rpt"; exit 1; }

# Clock insertion and skew at every corner on the final database with its
# SPEF, one corner a session
top-clock-report: $(TOP_WORK)/final.done
	status=0; \
	for corner in slow typical fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_$$corner \
	    REPORT_CORNER=$$corner REPORT_ODB=$(TOP_RESULT)/6_final.odb REPORT_SPEF=$(TOP_RESULT)/6_final.spef \
	    REPORT_DIR=$(TOP_REPORTS) || status=1; \
	  test -s $(TOP_REPORTS)/clocks_$$corner.rpt || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The top is built again on the partition's final views and GDS, which
# sign-off reads too
ifdef LANE_WORK
TOP_SIGNOFF_LANE = $(LANE_WORK)/views.done $(LANE_WORK)/final.done
endif

top-final-views: $(TOP_SIGNOFF_LANE)
	test -s $(TOP_FINAL_VIEWS)/bas_lane.lef
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/bas_top.mk top-final TOP_LANE_VIEWS=$(TOP_FINAL_VIEWS)

top-signoff: top-final-views
	status=0; \
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/bas_top.mk top-clock-report TOP_LANE_VIEWS=$(TOP_FINAL_VIEWS) || status=1; \
	cd $(TOP_ROOT) && signoff run signoff/bas_top.toml -j 10 $(SIGNOFF_ARGS) --out build/signoff/bas_top || status=1; \
	exit $$status

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects \
	  $(TOP_WORK)/*.sum $(TOP_WORK)/*.done
