# ------------------------------------------------------------------
# Makefile : Ravellin-BAS build, test and sign-off targets
# ------------------------------------------------------------------

SHELL      := /bin/bash
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
SIGNOFF_J  ?= 8

export FLOW_HOME

.PHONY: all ci unit model-test cases-check gray-test bench-lane bench-top \
        mutants-lane mutants-top early-lane early-top help

all: help

help:
	@echo "ci           the CI test command (unit tests, sign-off function checks, early checks, partition placement)"
	@echo "lane-place   partition flow through placement;  top-place  top flow through placement"

include flow/bas_lane.mk
include flow/bas_top.mk
include flow/handoff.mk
include flow/reports.mk

# ------------------------------------------------------------------
# Unit tests
# ------------------------------------------------------------------

unit: model-test cases-check gray-test four-state

model-test:
	$(PYTHON) -m model.test_model

# The committed cases must be what the generator makes today.
cases-check:
	rm -rf build/cases_check
	$(PYTHON) -m model.gen_cases --out build/cases_check
	diff -r tests/cases build/cases_check

gray-test:
	tests/gray_code/run.sh

# ------------------------------------------------------------------
# Sign-off function checks
# ------------------------------------------------------------------

bench-lane:
	signoff run signoff/bas_lane.toml --only lock,design,bench,coverage -j $(SIGNOFF_J) --out build/signoff_ci/bas_lane_bench

bench-top:
	signoff run signoff/bas_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_J) --out build/signoff_ci/bas_top_bench

mutants-lane:
	signoff run signoff/bas_lane.toml --only mutants -j $(SIGNOFF_J) --out build/signoff_ci/bas_lane_mutants

mutants-top:
	signoff run signoff/bas_top.toml --only mutants -j $(SIGNOFF_J) --out build/signoff_ci/bas_top_mutants

# ------------------------------------------------------------------
# Early constraint checks
# ------------------------------------------------------------------

early-lane: lane-place
	signoff run signoff/bas_lane.toml --early $(LANE_RESULT)/3_place.odb -j $(SIGNOFF_J) --out build/signoff_ci/bas_lane_early

early-top: top-synth
	signoff run signoff/bas_top.toml -D lane_views=build/bas_top/lane_views --early build/bas_top/results/asap7/bas_top/base/1_2_yosys.v -j $(SIGNOFF_J) --out build/signoff_ci/bas_top_early

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Function checks and the partition flow run side by side, about 8 and 6
# cores, with each side's output kept together
.PHONY: ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

# Each side runs its steps in order, since the later ones read the
# earlier ones' databases
ci-function:
	$(MAKE) --no-print-directory -j1 unit bench-top bench-lane mutants-top mutants-lane

ci-flow:
	$(MAKE) --no-print-directory -j1 lane-ci scan-shift-lane early-lane early-top LANE_CORES=6

# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------

# Databases of both levels, placed until the final ones exist
CHECK_LANE_ODB ?= $(LANE_RESULT)/3_place.odb
CHECK_TOP_ODB  ?= $(TOP_WORK)/results/asap7/bas_top/base/3_place.odb

.PHONY: four-state four-state-netlist scan-shift-lane scan-shift-top flat-timing targets-lane targets-top \
        rtl-cosim-lane

four-state:
	tests/four_state/run.sh

four-state-netlist:
	BUILD_DIR=build/four_state/netlist tests/four_state/run.sh $(CHECK_TOP_ODB) $(CHECK_LANE_ODB)

scan-shift-lane:
	tests/scan_shift/run.sh bas_lane $(CHECK_LANE_ODB)

scan-shift-top:
	tests/scan_shift/run.sh bas_top $(CHECK_TOP_ODB) $(CHECK_LANE_ODB)

# u_eb and u_am_lock of the partition netlist against their RTL, outputs
# only, in functional mode
rtl-cosim-lane:
	tests/rtl_cosim/run.sh $(CHECK_LANE_ODB)

# Flat timing reads each level's netlist and, from a routed database, its
# extracted SPEF, or the FLAT_TOP_NETLIST, FLAT_LANE_NETLIST and
# FLAT_{TOP,LANE}_SPEF_{SS,FF} given. A placed database gives no SPEF and
# is timed with ideal clocks. Eight instances of the PHY view FLAT_PHY_LIB
# drive the lane ports.
FLAT_WORK         ?= build/flat_timing
FLAT_TOP_NETLIST  ?= $(FLAT_WORK)/bas_top.v
FLAT_LANE_NETLIST ?= $(FLAT_WORK)/bas_lane.v
FLAT_PHY_LIB      ?= $(ROOT)/views/phy/bas_phy.lib
export FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF_SS FLAT_TOP_SPEF_FF FLAT_LANE_SPEF_SS FLAT_LANE_SPEF_FF \
       FLAT_PHY_LIB

$(FLAT_WORK)/bas_top.v: $(CHECK_TOP_ODB)
	mkdir -p $(FLAT_WORK)
	PARASITICS_ODB=$< PARASITICS_NETLIST=$@ PARASITICS_SPEF=$(FLAT_WORK)/bas_top.spef \
	  openroad -exit -no_init -threads 3 flow/common/write_parasitics.tcl > $(FLAT_WORK)/write_top.log 2>&1 \
	  || { tail -n 20 $(FLAT_WORK)/write_top.log; rm -f $@; exit 1; }

$(FLAT_WORK)/bas_lane.v: $(CHECK_LANE_ODB)
	mkdir -p $(FLAT_WORK)
	PARASITICS_ODB=$< PARASITICS_NETLIST=$@ PARASITICS_SPEF=$(FLAT_WORK)/bas_lane.spef \
	  openroad -exit -no_init -threads 3 flow/common/write_parasitics.tcl > $(FLAT_WORK)/write_lane.log 2>&1 \
	  || { tail -n 20 $(FLAT_WORK)/write_lane.log; rm -f $@; exit 1; }

# A SPEF not given is the one extracted with the netlist, where there is one
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_PHY_LIB)
	mkdir -p $(FLAT_WORK)
	for level in top lane; do \
	  netlist=FLAT_$${level^^}_NETLIST; \
	  for corner in SS FF; do \
	    name=FLAT_$${level^^}_SPEF_$$corner; \
	    if [ -z "$${!name}" ] && [ "$${!netlist}" = $(FLAT_WORK)/bas_$$level.v ] \
	       && [ -s $(FLAT_WORK)/bas_$$level.spef ]; then \
	      export $$name=$(FLAT_WORK)/bas_$$level.spef; \
	    fi; \
	  done; \
	done; \
	status=0; \
	for mode in func shift; do \
	  rm -f $(FLAT_WORK)/flat_$$mode.rpt; \
	  FLAT_MODE=$$mode FLAT_REPORT=$(FLAT_WORK)/flat_$$mode.rpt \
	    sta -exit flow/common/flat_timing.tcl > $(FLAT_WORK)/flat_$$mode.log 2>&1 || status=1; \
	  cat $(FLAT_WORK)/flat_$$mode.rpt || { grep -h "^Error" $(FLAT_WORK)/flat_$$mode.log; status=1; }; \
	done; \
	exit $$status

targets-lane:
	openroad -python -exit -no_init flow/common/targets.py --odb $(CHECK_LANE_ODB) --utilization 52

targets-top:
	openroad -python -exit -no_init flow/common/targets.py --odb $(CHECK_TOP_ODB)

# ------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------

# Both levels from a clean checkout to GDS, the sign-off command at each
# level, then the project's own checks on the final databases. The
# partition's hand-off views and sign-off run beside the top's build. Each
# level's views are built ahead of its sign-off, which compares them with
# the committed ones. A step that fails lets the others run, and the
# target fails at the end.
# SIGNOFF_ARGS=--record writes each level's figures to runs/signoff.csv, as
# after a change that moves them; a plain run compares with that file.
SIGNOFF_ARGS ?=

FINAL_LANE_ODB = $(LANE_RESULT)/6_final.odb
FINAL_TOP_ODB  = $(TOP_WORK)/results/asap7/bas_top/base/6_final.odb

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) lane-final lane-views || status=1; \
	mkdir -p build; \
	{ lane_status=0; \
	  $(MAKE) handoff-lane || lane_status=1; \
	  $(MAKE) lane-signoff-run || lane_status=1; \
	  echo $$lane_status > build/lane-signoff.status; } > build/lane-signoff.log 2>&1 & \
	$(MAKE) top-final-views || status=1; \
	wait; \
	cat build/lane-signoff.log; \
	test "$$(cat build/lane-signoff.status)" = 0 || status=1; \
	$(MAKE) lane-clock-report || status=1; \
	$(MAKE) handoff-top || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) four-state-netlist CHECK_TOP_ODB=$(FINAL_TOP_ODB) CHECK_LANE_ODB=$(FINAL_LANE_ODB) || status=1; \
	$(MAKE) scan-shift-lane CHECK_LANE_ODB=$(FINAL_LANE_ODB) || status=1; \
	$(MAKE) rtl-cosim-lane CHECK_LANE_ODB=$(FINAL_LANE_ODB) || status=1; \
	$(MAKE) scan-shift-top CHECK_TOP_ODB=$(FINAL_TOP_ODB) CHECK_LANE_ODB=$(FINAL_LANE_ODB) || status=1; \
	$(MAKE) targets-lane CHECK_LANE_ODB=$(FINAL_LANE_ODB) || status=1; \
	$(MAKE) targets-top CHECK_TOP_ODB=$(FINAL_TOP_ODB) || status=1; \
	$(MAKE) flat-timing CHECK_TOP_ODB=$(FINAL_TOP_ODB) CHECK_LANE_ODB=$(FINAL_LANE_ODB) || status=1; \
	$(MAKE) routed-reports || status=1; \
	exit $$status
