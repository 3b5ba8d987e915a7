# Bogor-MDS build

SHELL := /bin/bash
CONFIG := signoff/bogor_mds.toml
OUT := build/signoff

.PHONY: test views function model place check early signoff targets clock_slew eco_cases clean

# Run the CI checks
test: function eco_function eco2_function eco2_skew place early check eco_cases

# Write the run-time macro views without power groups
VIEWS := $(addprefix build/views/,fakeram7_256x32.lib fakeram7_256x32.lef fakeregfile_64x64.lib fakeregfile_64x64.lef)

$(VIEWS) &: scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl build/views

views: $(VIEWS)

# Check the lock, the design description, the bench, the mutants and coverage
function: views
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(OUT)/function

# Run the protocol models, outside CI
model:
	bash model/run_models.sh

# Run the early sign-off checks on the placed database
early: place
	signoff run $(CONFIG) --early build/flow/bogor_mds/4_placed.odb --out $(OUT)/early

# Hold the placed design to the floorplan and scan targets
check: check_place

include flow/flow.mk
include scripts/sim/sim.mk
include scripts/handoff/handoff.mk
include eco/eco.mk

synth: views

# Measure the targets that sign-off does not: SLVT share, hold buffers,
# utilization, insertion delay and skew at each corner, the settling time of
# scan_enable in shift, and IR drop at 1.25 times the workload's power from
# the whole sign-off run
TARGETS_ODB ?= build/flow/bogor_mds/final.odb
TARGETS_REPORT ?= $(OUT)/bogor_mds/report.json
TARGETS_DIR ?= build/targets
targets: views
	@mkdir -p $(TARGETS_DIR)
	@for corner in SS TT FF; do \
	    echo "targets: clock latency at $$corner"; \
	    LATENCY_ODB=$(TARGETS_ODB) LATENCY_CORNER=$$corner LATENCY_OUT=$(TARGETS_DIR)/latency_$$corner.txt \
	        FLOW_HOME=$(FLOW_HOME) openroad -threads 4 -no_init -exit scripts/clock_latency.tcl \
	        > $(TARGETS_DIR)/latency_$$corner.log 2>&1 || { tail -n 5 $(TARGETS_DIR)/latency_$$corner.log; exit 1; }; \
	    grep '^latency:' $(TARGETS_DIR)/latency_$$corner.log; \
	done
	@echo "targets: scan_enable settling in shift at SS"
	@SETTLE_ODB=$(TARGETS_ODB) SETTLE_SPEF=$(TARGETS_DIR)/latency_SS.spef SETTLE_OUT=$(TARGETS_DIR)/scan_enable.txt \
	    FLOW_HOME=$(FLOW_HOME) openroad -threads 4 -no_init -exit scripts/scan_enable_timing.tcl \
	    > $(TARGETS_DIR)/scan_enable.log 2>&1 || { tail -n 5 $(TARGETS_DIR)/scan_enable.log; exit 1; }; \
	grep '^scan_enable:' $(TARGETS_DIR)/scan_enable.log
	TARGETS_ODB=$(TARGETS_ODB) TARGETS_REPORT=$(TARGETS_REPORT) TARGETS_OUT=$(TARGETS_DIR)/targets.txt \
	    FLOW_HOME=$(FLOW_HOME) openroad -threads 4 -no_init -exit scripts/check_targets.tcl

# Show the ECO's verdict passing a met round and failing a missed, an
# unreadable, a missing and an unfinished check, and the ECO stage failing
# when its last round or an unchanged round misses (scripts/eco_cases.sh)
eco_cases:
	bash scripts/eco_cases.sh

# Check clock slew at TT on the built trees before detailed routing, from a
# placement estimate held to 53 ps (scripts/clock_slew.tcl says why)
SLEW_ODB ?= build/flow/bogor_mds/5_global_route.odb
clock_slew: views
	@mkdir -p build/targets
	SLEW_ODB=$(SLEW_ODB) SLEW_OUT=build/targets/clock_slew.txt FLOW_HOME=$(FLOW_HOME) \
	    openroad -threads 4 -no_init -exit scripts/clock_slew.tcl

# Rebuild every result from a clean checkout through GDS, run the whole
# sign-off and the project's own checks on release 1.1, then apply ECO 1
# and do the same on its database, then ECO 2 on ECO 1's. It takes hours
# and runs outside CI.
# RECORD=--record writes runs/signoff.csv.
signoff: views route
	@status=0; \
	signoff run $(CONFIG) $(RECORD) --out $(OUT)/bogor_mds || status=1; \
	$(MAKE) -k handoff scan_shift_sim capture_sim bist_netlist_sim reset_sim targets || status=1; \
	$(MAKE) eco_signoff || status=1; \
	$(MAKE) -k eco_checks eco_reset_sim eco_patch_cases eco_registers_cases || status=1; \
	$(MAKE) eco2_signoff || status=1; \
	$(MAKE) -k eco2_checks eco2_reset_sim || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some checks failed, see above"; fi; \
	exit $$status

clean:
	rm -rf build/*
