# Bogor-MDS ECOs
# ECO 1 (minimum hold confidence) starts from release 1.1's final database
# and gives release 1.2. ECO 2 (five faults of release 1.2) starts from
# ECO 1's final database. ECO selects one, and the eco2_* targets run make
# again with ECO=eco2 once ECO 1 is built.

ECO ?= eco1
ifeq ($(ECO),eco1)
ECO_PATCHES := eco/min_confidence.patch
ECO_CONFIG := signoff/bogor_mds_eco1.toml
ECO_BASE_DIR := $(FLOW_RUN_DIR)
ECO_BASE_SYNTH_STAMP := $(FLOW_RUN_DIR)/synth.sha
ECO_BASE_FINAL_STAMP := $(FLOW_RUN_DIR)/final.sha
ECO_BASE_BUILT := synth final
ECO_OWN_CHECKS := eco_hit_timing
ECO_BIST_BENCH := .
ECO_PLACE := ECO_PLACE=mean
ECO_ROUTE_AFTER := eco_patch
ECO_ROUTE_SOURCE := 2_patched
ECO_CELLS := new_cells.txt
ECO_NETS := touched_nets.txt
ECO_KEEPOUT :=
ECO_KEEPOUT_SCRIPT :=
# Seed 5 draws mutants in the new hold compare and in the configuration path,
# which the default draw misses.
ECO_MUTANT_SEED := 5
else ifeq ($(ECO),eco2)
ECO_PATCHES := eco/min_confidence.patch eco/fault_fixes.patch
ECO_CONFIG := signoff/bogor_mds_eco2.toml
ECO_BASE_DIR := $(FLOW_PROJECT)/build/eco1
ECO_BASE_SYNTH_STAMP := $(ECO_BASE_DIR)/eco_synth.sha
# ECO 1's final database itself stands for its stamp, so that a change of a
# script that leaves it the same byte for byte does not start ECO 2 again.
ECO_BASE_FINAL_STAMP := $(ECO_BASE_DIR)/final.odb
ECO_BASE_BUILT := eco1_layout
ECO_OWN_CHECKS := eco_skew
ECO_BIST_BENCH := $(FLOW_PROJECT)/build/eco2/src
# A target density above the start cells' own lets the new cells stand near
# their loads (runs/eco2.rst, run 36).
ECO_PLACE := ECO_PLACE=global ECO_DENSITY=0.9
ECO_ROUTE_AFTER := eco_buffer
ECO_ROUTE_SOURCE := 2_buffered
ECO_CELLS := buffered_cells.txt
ECO_NETS := buffered_nets.txt
# New wires two and three tracks beside the clk input net's M5 wire added
# 1 fF to it and 5.6 ps to every clk pin (runs/eco2.rst, run 42), so the
# route keeps the free tracks within three of a clock wire on M4 to M7.
ECO_KEEPOUT := ECO_KEEPOUT_TRACKS=3
ECO_KEEPOUT_SCRIPT := eco/clock_keepout.py
ECO_MUTANT_SEED := 1
else
$(error ECO must be eco1 or eco2, not $(ECO))
endif
ECO_BUILD := build/$(ECO)
ECO_SRC   := $(ECO_BUILD)/src

.PHONY: eco_source eco_function eco_reset_sim eco_synth eco_registers eco_registers_cases

# Copy the frozen sources and apply the patches in order
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco_source: $(ECO_SRC)/applied

# Build ECO 1's layout, the start of ECO 2
.PHONY: eco1_layout eco2_function eco2_skew eco2_layout eco2_route_image eco2_signoff eco2_checks eco2_reset_sim eco2_frozen
eco1_layout:
	$(MAKE) --no-print-directory ECO=eco1 eco_layout

eco2_function eco2_skew eco2_layout eco2_route_image eco2_signoff eco2_checks eco2_reset_sim eco2_frozen: eco2_%:
	$(MAKE) --no-print-directory ECO=eco2 eco_$*

# Check the patched design, its bench, mutants and coverage
# SIGNOFF_CORES limits the cores on a busy machine.
eco_function: views eco_source
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --seed $(ECO_MUTANT_SEED) \
	    $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) --out $(OUT)/$(ECO)_function

# Run the TAP reset skew bench and the ring configuration crossing bench of
# the patched RTL, which force or watch flops inside the block and so stand
# outside the sign-off bench
.PHONY: eco_skew
eco_skew: eco_source
	SKEW_BUILD=$(ECO_BUILD)/tap_skew bash $(ECO_SRC)/tb/tap_skew.sh
	RING_BUILD=$(ECO_BUILD)/ring_crossing bash $(ECO_SRC)/tb/ring_crossing.sh

# Run the four-state reset simulation on the patched RTL
eco_reset_sim: eco_source
	RTL_DIR=$(ECO_SRC)/rtl SIM_BUILD=$(ECO_BUILD)/sim bash scripts/sim/reset_x.sh

# Synthesize the patched copy with the release's script and settings
ECO_RUN_DIR := $(FLOW_PROJECT)/$(ECO_BUILD)
ECO_ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(FLOW_SCRIPTS)/config.mk WORK_HOME=$(ECO_RUN_DIR)/orfs FLOW_VARIANT=base \
                 QUEUE_ENTRIES=$(QUEUE_ENTRIES) SDC_FILE=$(FLOW_SDC) VIEWS_DIR=$(VIEWS_DIR) \
                 NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
                 VERILOG_FILES='$$(sort $$(wildcard $(ECO_RUN_DIR)/src/rtl/*.sv))'

# The stamp covers the patched RTL alone, so a change of the bench or model
# in the patch does not synthesize again.
ECO_RTL := $(addprefix $(ECO_RUN_DIR)/src/rtl/,$(notdir $(FLOW_RTL)))
eco_synth: eco_source views
	$(call flow_stage,eco_synth,$(FLOW_SCRIPTS)/config.mk $(ECO_RTL) $(FLOW_SDC) $(FLOW_VIEWS),$(ECO_RUN_DIR)/1_synth.v,\
	  $(ECO_ORFS_MAKE) clean_synth && $(ECO_ORFS_MAKE) synth && \
	  cp $(ECO_RUN_DIR)/orfs/results/asap7/bogor_mds/base/1_2_yosys.v $(ECO_RUN_DIR)/1_synth.v,,$(ECO_RUN_DIR))

# List the registers that the patch changes, by a proof on each register
# between the release's and the patched synthesized netlists, and give the
# registers that it pairs by another name their release names for sign-off
ECO_REGISTERS_ARGS := --views $(VIEWS_DIR) --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --jobs $(FLOW_THREADS)

eco_registers: views $(ECO_BASE_BUILT) eco_synth
	python3 eco/changed_registers.py --release $(ECO_BASE_DIR)/1_synth.v --patched $(ECO_RUN_DIR)/1_synth.v \
	    --work $(ECO_RUN_DIR)/registers --out $(ECO_RUN_DIR)/changed_registers.txt $(ECO_REGISTERS_ARGS)
	python3 eco/synth_names.py --synth $(ECO_RUN_DIR)/1_synth.v --registers $(ECO_RUN_DIR)/changed_registers.txt \
	    --out $(ECO_RUN_DIR)/1_synth_named.v

# Show the comparison finding nothing, finding one changed gate, and failing
# on an unreadable netlist and on a time-out
eco_registers_cases: views synth
	bash eco/registers_cases.sh $(FLOW_RUN_DIR)/1_synth.v $(VIEWS_DIR) $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Dump the start database and both synthesized netlists for the patch
ECO_START := $(ECO_BASE_DIR)/final.odb
ECO_LIBERTY := '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*' '$(VIEWS_DIR)/*.lib'
ECO_ENV := $(FLOW_ENV) FLOW_RUN_DIR=$(ECO_RUN_DIR) ECO_START=$(ECO_START)
eco_dump = cd $(FLOW_PROJECT) && ECO_DUMP_SOURCE=$(1) ECO_DUMP_OUT=$(2) VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
           openroad -no_init -exit eco/dump_netlist.tcl

.PHONY: eco_estimate eco_patch eco_verify eco_buffer eco_route eco_repair eco_final eco_gds eco1 eco_hit_timing eco_signoff eco_checks eco_image eco_patch_cases

eco_estimate: eco_registers $(ECO_BASE_BUILT)
	$(call flow_stage,eco_estimate,$(ECO_RUN_DIR)/eco_synth.sha $(ECO_BASE_SYNTH_STAMP) eco/dump_netlist.tcl eco/cone_patch.py $(ECO_RUN_DIR)/changed_registers.txt,$(ECO_RUN_DIR)/estimate.txt,\
	  $(call eco_dump,$(ECO_BASE_DIR)/1_synth.v,$(ECO_RUN_DIR)/release_synth.dump) && \
	  $(call eco_dump,$(ECO_RUN_DIR)/1_synth.v,$(ECO_RUN_DIR)/patched_synth.dump) && \
	  python3 eco/cone_patch.py --start $(ECO_RUN_DIR)/release_synth.dump --patched $(ECO_RUN_DIR)/patched_synth.dump \
	    --liberty $(ECO_LIBERTY) --registers $(ECO_RUN_DIR)/changed_registers.txt --prefix $(ECO) \
	    --report $(ECO_RUN_DIR)/estimate.txt,,$(ECO_RUN_DIR))

# Copy the changed cones into the start database with every cut proven,
# stitch the new flops into the chains and place them
eco_patch: eco_estimate
	$(call flow_stage,eco_patch,$(ECO_RUN_DIR)/eco_estimate.sha $(ECO_BASE_FINAL_STAMP) $(FLOW_COMMON) eco/patch.tcl eco/prove_cuts.sh eco/verify_patch.tcl eco/synth_names.py eco/changed_registers.py,$(ECO_RUN_DIR)/2_patched.odb,\
	  $(call eco_dump,$(ECO_START),$(ECO_RUN_DIR)/start.dump) && \
	  cd $(FLOW_PROJECT) && $(ECO_ENV) FLOW_THREADS=$(FLOW_THREADS) bash eco/prove_cuts.sh $(ECO) $(ECO_LIBERTY) && \
	  $(ECO_ENV) ECO_EDITS=$(ECO_RUN_DIR)/edits.tcl $(ECO_PLACE) \
	    openroad -threads $(FLOW_THREADS) -no_init -exit eco/patch.tcl, $(ECO_PLACE),$(ECO_RUN_DIR))

# Prove the patched database against the patched synthesis, register by
# register, before anything is routed
eco_verify: eco_patch
	$(call flow_stage,eco_verify,$(ECO_RUN_DIR)/eco_patch.sha eco/verify_patch.sh eco/verify_patch.tcl eco/verify_patch.py eco/synth_names.py eco/changed_registers.py,$(ECO_RUN_DIR)/verify.txt,\
	  cd $(FLOW_PROJECT) && $(ECO_ENV) FLOW_THREADS=$(FLOW_THREADS) bash eco/verify_patch.sh 2_patched,,$(ECO_RUN_DIR))

# Split the new loads off start nets, and repair the new logic before routing
eco_buffer: eco_patch eco_verify
	$(call flow_stage,eco_buffer,$(ECO_RUN_DIR)/eco_patch.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl eco/common.tcl eco/buffer.tcl,$(ECO_RUN_DIR)/2_buffered.odb,\
	  cd $(FLOW_PROJECT) && $(ECO_ENV) ECO_PREFIX=$(ECO) openroad -threads $(FLOW_THREADS) -no_init -exit eco/buffer.tcl,,$(ECO_RUN_DIR))

# Write the ECO's [frozen] table from its patch, a generated file that is
# committed as signoff/bogor_mds_$(ECO)_frozen.toml
.PHONY: eco_frozen
eco_frozen: $(ECO_ROUTE_AFTER)
	python3 eco/frozen_except.py --patch $(ECO_RUN_DIR)/patch.txt --log $(ECO_RUN_DIR)/logs/eco_patch.log \
	    --new-cells $(ECO_RUN_DIR)/new_cells.txt --prefix $(ECO) --start $(patsubst $(FLOW_PROJECT)/%,%,$(ECO_START)) \
	    $(if $(filter eco_buffer,$(ECO_ROUTE_AFTER)),--buffer-log $(ECO_RUN_DIR)/logs/eco_buffer.log) \
	    --out signoff/bogor_mds_$(ECO)_frozen.toml

# Route the touched nets, never the whole block
eco_route: $(ECO_ROUTE_AFTER) eco_verify
	$(call flow_stage,eco_route,$(ECO_RUN_DIR)/$(ECO_ROUTE_AFTER).sha $(FLOW_COMMON) eco/route.tcl eco/route.sh eco/route_pins.txt $(ECO_KEEPOUT_SCRIPT),$(ECO_RUN_DIR)/3_routed.odb,\
	  cd $(FLOW_PROJECT) && $(ECO_ENV) $(ECO_KEEPOUT) bash eco/route.sh $(ECO_ROUTE_SOURCE) 3_routed $(ECO_NETS), ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_KEEPOUT),$(ECO_RUN_DIR))

# Extract, time every mode at SS and FF, and repair new and touched cells
eco_repair: eco_route
	$(call flow_stage,eco_repair,$(ECO_RUN_DIR)/eco_route.sha $(FLOW_COMMON) $(FLOW_ECO_SCRIPTS) $(FLOW_MODE_SDC) eco/repair.sh eco/repair.tcl eco/slew_check.tcl eco/common.tcl eco/hit_timing.tcl eco/hit_sizing.tcl eco/route.tcl eco/route.sh eco/route_pins.txt $(ECO_KEEPOUT_SCRIPT),$(ECO_RUN_DIR)/4_repaired.odb,\
	  cd $(FLOW_PROJECT) && $(ECO_ENV) FLOW_THREADS=$(FLOW_THREADS) ECO_HIT_CHECK=$(if $(filter eco1,$(ECO)),1,0) \
	    ECO_CELLS=$(ECO_CELLS) ECO_NETS=$(ECO_NETS) $(ECO_KEEPOUT) \
	    bash eco/repair.sh, ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_KEEPOUT),$(ECO_RUN_DIR))

# Fill and write the final database and its GDS
eco_final: eco_repair
	$(call flow_stage,eco_final,$(ECO_RUN_DIR)/eco_repair.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/final.tcl,$(ECO_RUN_DIR)/final.odb,\
	  $(call flow_openroad,final,FLOW_RUN_DIR=$(ECO_RUN_DIR) FLOW_FINAL_SOURCE=4_repaired),,$(ECO_RUN_DIR))

eco_gds: eco_final
	$(call flow_stage,eco_gds,$(ECO_RUN_DIR)/eco_final.sha $(FLOW_SCRIPTS)/gds.sh $(FLOW_VIEWS),$(ECO_RUN_DIR)/final.gds,\
	  cd $(FLOW_PROJECT) && $(FLOW_ENV) FLOW_RUN_DIR=$(ECO_RUN_DIR) bash $(FLOW_SCRIPTS)/gds.sh,,$(ECO_RUN_DIR))

eco_layout: eco_gds

eco1: eco_layout

# Report setup into the hit registers before and after the ECO
eco_hit_timing: eco_repair
	@for side in release eco; do \
	    if [ $$side = release ]; then odb=$(FLOW_RUN_DIR)/final.odb; spef=$(FLOW_RUN_DIR)/5_eco.spef; \
	    else odb=$(ECO_RUN_DIR)/4_repaired.odb; spef=$(ECO_RUN_DIR)/4_repaired.spef; fi; \
	    echo "eco: setup into the hit registers, $$side"; \
	    cd $(FLOW_PROJECT) && $(ECO_ENV) HIT_ODB=$$odb HIT_SPEF=$$spef \
	        openroad -threads $(FLOW_THREADS) -no_init -exit eco/hit_timing.tcl > $(ECO_RUN_DIR)/logs/hit_$$side.log 2>&1 || \
	        { tail -n 20 $(ECO_RUN_DIR)/logs/hit_$$side.log; exit 1; }; \
	    grep '^hit:' $(ECO_RUN_DIR)/logs/hit_$$side.log; \
	done

# Sign off the ECO, and run the project's own checks on its database
ECO_OUT := $(OUT)/bogor_mds_$(ECO)
ECO_HANDOFF := $(ECO_RUN_DIR)/handoff
eco_signoff: views eco_layout
	signoff run $(ECO_CONFIG) $(RECORD) --seed $(ECO_MUTANT_SEED) --out $(ECO_OUT)

eco_checks: views eco_layout $(ECO_OWN_CHECKS)
	@status=0; \
	$(MAKE) -k handoff HANDOFF_ODB=$(ECO_BUILD)/final.odb HANDOFF_GDS=$(ECO_BUILD)/final.gds \
	    HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(ECO_OUT)/report.json || status=1; \
	SIM_BUILD=$(ECO_BUILD)/sim $(MAKE) -k scan_shift_sim capture_sim bist_netlist_sim NETLIST_ODB=$(ECO_BUILD)/final.odb \
	    BENCH_DIR=$(ECO_BIST_BENCH) CAPTURE_REFERENCE=$(ECO_BUILD)/1_synth_named.v \
	    SCANDEF=$(ECO_HANDOFF)/bogor_mds.scandef SCAN_LISTING=$(ECO_HANDOFF)/bogor_mds_scan_chains.txt || status=1; \
	$(MAKE) targets TARGETS_ODB=$(ECO_BUILD)/final.odb TARGETS_REPORT=$(ECO_OUT)/report.json \
	    TARGETS_DIR=$(ECO_BUILD)/targets || status=1; \
	exit $$status

# Picture of the ECO's block with its new cells marked
eco_image: eco_final
	cd $(FLOW_PROJECT) && $(FLOW_ENV) FLOW_RUN_DIR=$(ECO_RUN_DIR) openroad -no_init -exit $(FLOW_SCRIPTS)/block_image.tcl \
	    > $(ECO_RUN_DIR)/logs/block_image.log 2>&1
	klayout -b -r $(FLOW_SCRIPTS)/block_image.py -rd shapes=$(ECO_RUN_DIR)/final.block \
	  -rd marked=$(ECO_RUN_DIR)/repaired_cells.txt -rd png=$(FLOW_PROJECT)/runs/$(ECO).png

# Picture of the routed patch, before its repair, with the new cells marked
.PHONY: eco_route_image
eco_route_image: eco_route
	cd $(FLOW_PROJECT) && $(FLOW_ENV) FLOW_RUN_DIR=$(ECO_RUN_DIR) IMAGE_STAGE=3_routed \
	    openroad -no_init -exit $(FLOW_SCRIPTS)/block_image.tcl > $(ECO_RUN_DIR)/logs/route_image.log 2>&1
	klayout -b -r $(FLOW_SCRIPTS)/block_image.py -rd shapes=$(ECO_RUN_DIR)/3_routed.block \
	  -rd marked=$(ECO_RUN_DIR)/$(ECO_CELLS) -rd png=$(FLOW_PROJECT)/runs/$(ECO)_routed.png

# Run the cone copy and the hit sizing on bad inputs, each of which must fail
eco_patch_cases: eco_repair
	cd $(FLOW_PROJECT) && $(ECO_ENV) bash eco/patch_cases.sh
