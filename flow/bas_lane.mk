# ------------------------------------------------------------------
# bas_lane.mk : Lane partition targets, synthesis to placement
# ------------------------------------------------------------------

LANE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
LANE_WORK   ?= $(LANE_ROOT)/build/bas_lane
LANE_CONFIG := $(LANE_ROOT)/flow/bas_lane/config.mk
LANE_RESULT  = $(LANE_WORK)/results/asap7/bas_lane/base
LANE_LOGS    = $(LANE_WORK)/logs/asap7/bas_lane/base
LANE_RTL_DIR ?= $(LANE_ROOT)/rtl/lane

# The platform sets DONT_USE_CELLS and MAKE_TRACKS itself, so both are
# given on the command line. DFFHQx4 has no scan twin. The partition's
# tracks lay M4 through the regfile pins.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Runs repeat exactly only at one thread count
LANE_CORES ?= 10

# LANE_DRT_END_ITER caps the detailed router's iterations. It is a
# diagnostic setting: a capped run ends with the markers it has left.
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
            LANE_RTL_DIR=$(abspath $(LANE_RTL_DIR)) \
            DONT_USE_CELLS='$(LANE_DONT_USE)' NUM_CORES=$(LANE_CORES) \
            MAKE_TRACKS=$(LANE_ROOT)/flow/bas_lane/make_tracks.tcl \
            $(if $(LANE_DRT_END_ITER),DETAILED_ROUTE_END_ITERATION=$(LANE_DRT_END_ITER))

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes. A .sum file
# is rewritten only then, and the next stage's sum includes this one. Each
# stage counts only its own section of config.mk, split out on every run.
LANE_SECTION = $(LANE_WORK)/config/$(1).mk

LANE_SYNTH_INPUTS = $(sort $(wildcard $(LANE_RTL_DIR)/*.sv)) \
                    $(addprefix $(LANE_ROOT)/rtl/lib/,bas_clock_gate.sv bas_reset_sync.sv bas_sync.sv bas_sram_deskew.sv) \
                    $(LANE_ROOT)/flow/bas_lane/synth_keep.tcl \
                    $(LANE_ROOT)/constraints/bas_lane.sdc $(call LANE_SECTION,synth)
LANE_FLOORPLAN_INPUTS = $(LANE_WORK)/synth.sum $(call LANE_SECTION,floorplan) \
                        $(addprefix $(LANE_ROOT)/flow/bas_lane/,floorplan_post.tcl pins.tcl macros.tcl pdn.tcl make_tracks.tcl) \
                        $(LANE_ROOT)/flow/common/scan_swap.tcl
LANE_PLACE_INPUTS = $(LANE_WORK)/floorplan.sum $(call LANE_SECTION,place) \
                    $(LANE_ROOT)/flow/bas_lane/place_post.tcl \
                    $(LANE_ROOT)/flow/common/scan_stitch.tcl
LANE_CTS_INPUTS = $(LANE_WORK)/place.sum $(call LANE_SECTION,cts) $(LANE_ROOT)/flow/bas_lane/cts_post.tcl \
                  $(addprefix $(LANE_ROOT)/flow/common/,cts_pre.tcl cts_post.tcl vt_swap.tcl)

LANE_ROUTE_INPUTS = $(LANE_WORK)/cts.sum $(call LANE_SECTION,route) $(LANE_ROOT)/flow/common/vt_swap.tcl
LANE_ECO_INPUTS   = $(LANE_WORK)/route.sum $(addprefix $(LANE_ROOT)/flow/common/,eco_extract.tcl eco.tcl)
LANE_FINAL_INPUTS = $(LANE_WORK)/eco.sum
LANE_VIEWS_INPUTS = $(LANE_WORK)/final.sum $(LANE_ROOT)/flow/bas_lane/views.tcl $(LANE_ROOT)/flow/common/view_limits.tcl

define lane_sum
	@mkdir -p $(dir $(1))
	@{ cat $(2); echo '$(LANE_DONT_USE)$(if $(3), $(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

.PHONY: lane-force lane-config
lane-force:

# Sections of config.mk by their ruled titles
lane-config:
	@mkdir -p $(LANE_WORK)/config
	@awk -v dir=$(LANE_WORK)/config 'BEGIN { part = "synth" } \
	  /^# Floorplan$$/ { part = "floorplan" } /^# Placement$$/ { part = "place" } \
	  /^# Clock tree and repair$$/ { part = "cts" } /^# Routing and finish$$/ { part = "route" } \
	  { print > (dir "/" part ".mk") }' $(LANE_CONFIG)

$(LANE_WORK)/synth.sum: lane-force lane-config
	$(call lane_sum,$@,$(LANE_SYNTH_INPUTS))

$(LANE_WORK)/floorplan.sum: $(LANE_WORK)/synth.sum lane-force lane-config
	$(call lane_sum,$@,$(LANE_FLOORPLAN_INPUTS))

$(LANE_WORK)/place.sum: $(LANE_WORK)/floorplan.sum lane-force lane-config
	$(call lane_sum,$@,$(LANE_PLACE_INPUTS))

$(LANE_WORK)/cts.sum: $(LANE_WORK)/place.sum lane-force lane-config
	$(call lane_sum,$@,$(LANE_CTS_INPUTS))

$(LANE_WORK)/route.sum: $(LANE_WORK)/cts.sum lane-force lane-config
	$(call lane_sum,$@,$(LANE_ROUTE_INPUTS),$(LANE_DRT_END_ITER))

$(LANE_WORK)/eco.sum: $(LANE_WORK)/route.sum lane-force
	$(call lane_sum,$@,$(LANE_ECO_INPUTS),$(LANE_DRT_END_ITER))

$(LANE_WORK)/final.sum: $(LANE_WORK)/eco.sum lane-force
	$(call lane_sum,$@,$(LANE_FINAL_INPUTS))

$(LANE_WORK)/views.sum: $(LANE_WORK)/final.sum lane-force
	$(call lane_sum,$@,$(LANE_VIEWS_INPUTS))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(LANE_WORK)/synth.done: $(LANE_WORK)/synth.sum
	@test -n "$(wildcard $(LANE_RTL_DIR)/*.sv)" || { echo "no RTL in $(LANE_RTL_DIR)"; exit 1; }
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	touch $@

$(LANE_WORK)/floorplan.done: $(LANE_WORK)/synth.done $(LANE_WORK)/floorplan.sum
	$(LANE_ORFS) clean_floorplan
	$(LANE_ORFS) floorplan
	touch $@

# Every pin is placed with the floorplan, so the two steps that place cells
# and pins ahead of global placement would change nothing and are skipped.
$(LANE_WORK)/global_place.done: $(LANE_WORK)/floorplan.done $(LANE_WORK)/place.sum
	$(LANE_ORFS) clean_place
	cp $(LANE_RESULT)/2_floorplan.odb $(LANE_RESULT)/3_2_place_iop.odb
	$(LANE_ORFS) do-3_3_place_gp
	touch $@

$(LANE_WORK)/place.done: $(LANE_WORK)/global_place.done
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The do- steps read the saved database as it stands; the plain targets
# would rebuild placement by the stock steps from their timestamps.
$(LANE_WORK)/cts.done: $(LANE_WORK)/place.done $(LANE_WORK)/cts.sum
	$(LANE_ORFS) clean_cts
	$(LANE_ORFS) do-cts
	touch $@

# Global route, detailed route and filler cells
$(LANE_WORK)/route.done: $(LANE_WORK)/cts.done $(LANE_WORK)/route.sum
	$(LANE_ORFS) clean_route
	$(LANE_ORFS) do-route
	touch $@

# Vt swap ECO on the routed database, with sign-off's slew limit of
# 320 ps. The route stage keeps its own
# database (5_3_fillcell.odb), and the ECO result becomes 5_route.odb,
# which the finish steps read.
$(LANE_WORK)/eco.done: $(LANE_WORK)/route.done $(LANE_WORK)/eco.sum
	rm -f $(LANE_RESULT)/5_4_eco.odb $(LANE_RESULT)/eco.spef
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_ODB=$(LANE_RESULT)/5_3_fillcell.odb ECO_SPEF=$(LANE_RESULT)/eco.spef
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_ODB=$(LANE_RESULT)/5_3_fillcell.odb ECO_SPEF=$(LANE_RESULT)/eco.spef ECO_OUT=$(LANE_RESULT)/5_4_eco.odb \
	  ECO_SETUP_KEEP=50 ECO_HOLD_MARGIN=10 ECO_HOLD_KEEP=20 ECO_MAX_SLEW=320
	cp $(LANE_RESULT)/5_4_eco.odb $(LANE_RESULT)/5_route.odb
	touch $@

# Final database, netlist, SPEF and GDS
$(LANE_WORK)/final.done: $(LANE_WORK)/eco.done $(LANE_WORK)/final.sum
	rm -f $(LANE_RESULT)/6_*
	$(LANE_ORFS) do-finish
	$(LANE_ORFS) do-gds
	test -s $(LANE_RESULT)/6_final.gds
	touch $@

# Abstract and one Liberty view a corner, each corner in its own session
LANE_VIEWS = $(LANE_WORK)/views
$(LANE_WORK)/views.done: $(LANE_WORK)/final.done $(LANE_WORK)/views.sum
	rm -f $(LANE_VIEWS)/bas_lane*
	for corner in slow typical fast; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/bas_lane/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS) VIEW_ODB=$(LANE_RESULT)/6_final.odb \
	    VIEW_SPEF=$(LANE_RESULT)/6_final.spef || exit 1; \
	  test -s $(LANE_VIEWS)/bas_lane_$$corner.lib || exit 1; \
	done
	test -s $(LANE_VIEWS)/bas_lane.lef
	touch $@

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-route lane-eco lane-final lane-views
lane-synth:        $(LANE_WORK)/synth.done
lane-floorplan:    $(LANE_WORK)/floorplan.done
lane-global-place: $(LANE_WORK)/global_place.done
lane-place:        $(LANE_WORK)/place.done
lane-cts:          $(LANE_WORK)/cts.done
lane-route:        $(LANE_WORK)/route.done
lane-eco:          $(LANE_WORK)/eco.done
lane-final:        $(LANE_WORK)/final.done
lane-views:        $(LANE_WORK)/views.done

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Constraints in every mode, supplies and macros on the placed database.
# Any STA warning that a name matches nothing fails like an error. Global
# placement leaves cells off the rows, so the checks read the database
# after the short legalization that follows it.
LANE_PLACED_ODB = $(LANE_RESULT)/3_place.odb

.PHONY: lane-check-design lane-check-floorplan lane-ci
lane-check-design: $(LANE_WORK)/place.done
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/check_design.tcl \
	  RUN_LOG_NAME_STEM=check_design LANE_ODB=$(LANE_PLACED_ODB) LANE_WORK=$(LANE_WORK)
	@! grep -E "STA-0(349|351|353|361|363|366|101|471)|\[ERROR" $(LANE_LOGS)/check_design.log
	@grep -q "^check_design: pass" $(LANE_LOGS)/check_design.log

lane-check-floorplan: $(LANE_WORK)/place.done
	openroad -python -exit -no_init $(LANE_ROOT)/flow/check_floorplan.py \
	  --odb $(LANE_PLACED_ODB) --config $(LANE_CONFIG) > $(LANE_WORK)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(LANE_WORK)/check_floorplan.log; exit $$status

lane-ci: lane-check-design lane-check-floorplan

# Timing at SS with the derates and uncertainties, and the cell mix
.PHONY: lane-report
lane-report: $(LANE_WORK)/place.done
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed LANE_ODB=$(LANE_RESULT)/3_place.odb

# ------------------------------------------------------------------
# Clock and Gray pointer reports
# ------------------------------------------------------------------

# Routed database with extracted parasitics, every corner. Limits: the
# specification's lane insertion and skew, the plan's share of the core
# clock for the partition, the rx_ capture registers' bound against the
# PHY window, and the specification's Gray pointer delay and spread.
LANE_CLOCK_LIMITS ?= core_clk 200 40 lane_clk 350 80
LANE_PORT_LIMITS  ?= lane_clk rx_* 280
LANE_GRAY_BUSES   ?= wr_gray */u_sync_wr_gray/first_q* rd_gray */u_sync_rd_gray/first_q*
LANE_GRAY_DELAY   ?= 800
LANE_GRAY_SPREAD  ?= 250
LANE_REPORTS       = $(LANE_WORK)/reports/asap7/bas_lane/base

.PHONY: lane-clock-report
lane-clock-report: $(LANE_WORK)/final.done
	status=0; \
	for corner in slow typical fast; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_$$corner \
	    REPORT_CORNER=$$corner REPORT_ODB=$(LANE_RESULT)/6_final.odb REPORT_SPEF=$(LANE_RESULT)/6_final.spef \
	    REPORT_SDC=$(LANE_ROOT)/constraints/bas_lane.sdc REPORT_DIR=$(LANE_REPORTS) \
	    REPORT_CLOCK_LIMITS='$(LANE_CLOCK_LIMITS)' REPORT_PORT_LIMITS='$(LANE_PORT_LIMITS)' || status=1; \
	  $(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/report_gray.tcl RUN_LOG_NAME_STEM=report_gray_$$corner \
	    REPORT_CORNER=$$corner REPORT_ODB=$(LANE_RESULT)/6_final.odb REPORT_SPEF=$(LANE_RESULT)/6_final.spef \
	    REPORT_SDC=$(LANE_ROOT)/constraints/bas_lane.sdc REPORT_DIR=$(LANE_REPORTS) \
	    REPORT_GRAY_BUSES='$(LANE_GRAY_BUSES)' REPORT_GRAY_DELAY=$(LANE_GRAY_DELAY) \
	    REPORT_GRAY_SPREAD=$(LANE_GRAY_SPREAD) || status=1; \
	done; \
	cat $(LANE_REPORTS)/clocks_*.rpt $(LANE_REPORTS)/gray_*.rpt; \
	exit $$status

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

.PHONY: lane-signoff lane-signoff-run
lane-signoff: $(LANE_WORK)/final.done $(LANE_WORK)/views.done
	cd $(LANE_ROOT) && signoff run signoff/bas_lane.toml -j 4 $(SIGNOFF_ARGS) --out build/signoff/bas_lane

# The run alone, for a caller that has brought the database up to date and
# builds the top beside it. LANE_SIGNOFF_J can be raised when the top's
# stages are current and the run has the machine to itself.
LANE_SIGNOFF_J ?= 4

lane-signoff-run:
	cd $(LANE_ROOT) && signoff run signoff/bas_lane.toml -j $(LANE_SIGNOFF_J) $(SIGNOFF_ARGS) --out build/signoff/bas_lane
