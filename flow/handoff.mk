# ------------------------------------------------------------------
# handoff.mk : Hand-off views of both levels
# ------------------------------------------------------------------

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/handoff
HANDOFF_WORK    ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 2

# Final databases, and the partition views that the top was built on
HANDOFF_LANE_ODB   ?= $(HANDOFF_ROOT)/build/bas_lane/results/asap7/bas_lane/base/6_final.odb
HANDOFF_TOP_ODB    ?= $(HANDOFF_ROOT)/build/bas_top/results/asap7/bas_top/base/6_final.odb
HANDOFF_LANE_VIEWS ?= $(HANDOFF_ROOT)/build/bas_lane/views

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift

HANDOFF_INPUTS = $(addprefix $(HANDOFF_SCRIPTS)/,load.tcl views.tcl) $(HANDOFF_ROOT)/flow/common/view_limits.tcl

export FLOW_HOME

# ------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------

# $(1) level, $(2) final database, $(3) extra inputs of a corner's session.
# The slow session also writes the abstract and the netlist, and every
# session writes its own SPEF. Each mode's SDC is read against the slow
# SPEF and written out flat.
define handoff_level
$(HANDOFF_WORK)/$(1)/$(1)_%.lib: $(2) $(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_INPUTS) $(3)
	mkdir -p $$(@D)/logs
	rm -f $$@
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$* HANDOFF_ODB=$(2) HANDOFF_DIR=$$(@D) \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).sdc HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/views.tcl \
	  > $$(@D)/logs/views_$$*.log 2>&1 || { tail -n 20 $$(@D)/logs/views_$$*.log; rm -f $$@; exit 1; }
	test -s $$@ && test -s $$(@D)/$(1)_$$*.spef

$(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF_WORK)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/$(1)_slow.lib
	test -s $$@

$(HANDOFF_WORK)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/$(1)_slow.lib $(HANDOFF_SCRIPTS)/sdc.tcl
	rm -f $$@
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=slow HANDOFF_MODE=$$* HANDOFF_ODB=$(2) HANDOFF_DIR=$$(@D) \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).sdc HANDOFF_SPEF=$$(@D)/$(1)_slow.spef \
	  HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/sdc.tcl \
	  > $$(@D)/logs/sdc_$$*.log 2>&1 || { tail -n 20 $$(@D)/logs/sdc_$$*.log; rm -f $$@; exit 1; }
	test -s $$@

$(HANDOFF_WORK)/$(1)/$(1).gds: $(dir $(2))6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# Each abstract read back once in a fresh session
$(HANDOFF_WORK)/$(1)/read_back.log: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1)_$(corner).lib) \
                                    $(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF_SCRIPTS)/read_back.tcl
	HANDOFF_LEVEL=$(1) HANDOFF_DIR=$$(@D) \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/read_back.tcl \
	  > $$@.new 2>&1 || { grep -h "^read_back\|^Error\|ERROR" $$@.new; exit 1; }
	grep "^read_back" $$@.new
	grep -q "^read_back: PASS" $$@.new
	mv $$@.new $$@

$(1)_HANDOFF_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1)_$(corner).lib) \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc) \
                     $(addprefix $(HANDOFF_WORK)/$(1)/$(1),.lef .v .gds) \
                     $(HANDOFF_WORK)/$(1)/read_back.log
endef

$(eval $(call handoff_level,bas_lane,$(HANDOFF_LANE_ODB),))
$(eval $(call handoff_level,bas_top,$(HANDOFF_TOP_ODB),$(HANDOFF_LANE_VIEWS)/bas_lane_%.lib))

# ------------------------------------------------------------------
# Partition views of the top
# ------------------------------------------------------------------

HANDOFF_PARTITION = $(HANDOFF_WORK)/bas_top/partition
HANDOFF_PARTITION_FILES = $(addprefix $(HANDOFF_PARTITION)/,bas_lane.lef \
                            $(foreach corner,$(HANDOFF_CORNERS),bas_lane_$(corner).lib))

$(HANDOFF_PARTITION)/%: $(HANDOFF_LANE_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# handoff-update-lane and handoff-update-top copy a level's abstract and
# timing views into views/ for a commit. Sign-off holds the committed files
# to the ones just built.
.PHONY: handoff handoff-lane handoff-top handoff-update handoff-update-lane handoff-update-top
handoff: handoff-lane handoff-top

handoff-lane: $(bas_lane_HANDOFF_FILES)

handoff-top: $(bas_top_HANDOFF_FILES) $(HANDOFF_PARTITION_FILES)

define handoff_update
	mkdir -p $(HANDOFF_ROOT)/views/$(1)
	cp $(addprefix $(HANDOFF_WORK)/$(1)/,$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)) \
	  $(HANDOFF_ROOT)/views/$(1)/
endef

handoff-update: handoff-update-lane handoff-update-top

handoff-update-lane: handoff-lane
	$(call handoff_update,bas_lane)

handoff-update-top: handoff-top
	$(call handoff_update,bas_top)
