# Bogor-MDS ECO 1: minimum hold confidence

ECO_BUILD := build/eco1
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCH := eco/min_confidence.patch
ECO_CONFIG := signoff/bogor_mds_eco1.toml

.PHONY: eco_source eco_function eco_reset_sim eco_synth eco_registers eco_registers_cases

# Copy the frozen sources and apply the patch
$(ECO_SRC)/applied: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@

eco_source: $(ECO_SRC)/applied

# Check the patched design, its bench, mutants and coverage
# Seed 5 draws mutants in the new hold compare and in the configuration path,
# which the default draw misses. SIGNOFF_CORES limits the cores on a busy
# machine.
ECO_MUTANT_SEED := 5
eco_function: views eco_source
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --seed $(ECO_MUTANT_SEED) \
	    $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) --out $(OUT)/eco1_function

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
# between the release's and the patched synthesized netlists
ECO_REGISTERS_ARGS := --views $(VIEWS_DIR) --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --jobs $(FLOW_THREADS)

eco_registers: views synth eco_synth
	python3 eco/changed_registers.py --release $(FLOW_RUN_DIR)/1_synth.v --patched $(ECO_RUN_DIR)/1_synth.v \
	    --work $(ECO_RUN_DIR)/registers --out $(ECO_RUN_DIR)/changed_registers.txt $(ECO_REGISTERS_ARGS)

# Show the comparison finding nothing, finding one changed gate, and failing
# on an unreadable netlist and on a time-out
eco_registers_cases: views synth
	bash eco/registers_cases.sh $(FLOW_RUN_DIR)/1_synth.v $(VIEWS_DIR) $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Dump the start database and both synthesized netlists for the patch
ECO_START := $(FLOW_RUN_DIR)/final.odb
ECO_LIBERTY := '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*' '$(VIEWS_DIR)/*.lib'
ECO_ENV := $(FLOW_ENV) FLOW_RUN_DIR=$(ECO_RUN_DIR) ECO_START=$(ECO_START)
eco_dump = cd $(FLOW_PROJECT) && ECO_DUMP_SOURCE=$(1) ECO_DUMP_OUT=$(2) VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
           openroad -no_init -exit eco/dump_netlist.tcl

.PHONY: eco_estimate eco_patch eco_route eco_repair eco_final eco_gds eco1 eco_hit_timing eco_signoff eco_checks eco_image eco_patch_cases

eco_estimate: eco_registers final
	$(call flow_stage,eco_estimate,$(ECO_RUN_DIR)/eco_synth.sha $(FLOW_RUN_DIR)/synth.sha eco/dump_netlist.tcl eco/cone_patch.py $(ECO_RUN_DIR)/changed_registers.txt,$(ECO_RUN_DIR)/estimate.txt,\
	  $(call eco_dump,$(FLOW_RUN_DIR)/1_synth.v,$(ECO_RUN_DIR)/release_synth.dump) && \
	  $(call eco_dump,$(ECO_RUN_DIR)/1_synth.v,$(ECO_RUN_DIR)/patched_synth.dump) && \
	  python3 eco/cone_patch.py --start $(ECO_RUN_DIR)/release_synth.dump --patched $(ECO_RUN_DIR)/patched_synth.dump \
	    --liberty $(ECO_LIBERTY) --registers $(ECO_RUN_DIR)/changed_registers.txt --report $(ECO_RUN_DIR)/estimate.txt,,$(ECO_RUN_DIR))

# Copy the changed cones into release 1.1's final database, stitch the new
# flops into the chains and place them
eco_patch: eco_estimate
	$(call flow_stage,eco_patch,$(ECO_RUN_DIR)/eco_estimate.sha $(FLOW_RUN_DIR)/final.sha $(FLOW_COMMON) eco/patch.tcl,$(ECO_RUN_DIR)/2_patched.odb,\
	  $(call eco_dump,$(ECO_START),$(ECO_RUN_DIR)/start.dump) && \
	  python3 eco/cone_patch.py --start $(ECO_RUN_DIR)/start.dump --patched $(ECO_RUN_DIR)/patched_synth.dump \
	    --liberty $(ECO_LIBERTY) --registers $(ECO_RUN_DIR)/changed_registers.txt \
	    --report $(ECO_RUN_DIR)/patch.txt --edits $(ECO_RUN_DIR)/edits.tcl && \
	  cd $(FLOW_PROJECT) && $(ECO_ENV) ECO_EDITS=$(ECO_RUN_DIR)/edits.tcl \
	    openroad -threads $(FLOW_THREADS) -no_init -exit eco/patch.tcl,,$(ECO_RUN_DIR))

# Route the touched nets, never the whole block
eco_route: eco_patch
	$(call flow_stage,eco_route,$(ECO_RUN_DIR)/eco_patch.sha $(FLOW_COMMON) eco/route.tcl eco/route.sh eco/route_pins.txt,$(ECO_RUN_DIR)/3_routed.odb,\
	  cd $(FLOW_PROJECT) && $(ECO_ENV) bash eco/route.sh 2_patched 3_routed, ROUTE_THREADS=$(ROUTE_THREADS),$(ECO_RUN_DIR))

# Extract, time every mode at SS and FF, and repair new and touched cells
eco_repair: eco_route
	$(call flow_stage,eco_repair,$(ECO_RUN_DIR)/eco_route.sha $(FLOW_COMMON) $(FLOW_ECO_SCRIPTS) $(FLOW_MODE_SDC) eco/repair.sh eco/repair.tcl eco/common.tcl eco/hit_timing.tcl eco/hit_sizing.tcl eco/route.tcl eco/route.sh eco/route_pins.txt,$(ECO_RUN_DIR)/4_repaired.odb,\
	  cd $(FLOW_PROJECT) && $(ECO_ENV) FLOW_THREADS=$(FLOW_THREADS) bash eco/repair.sh, ROUTE_THREADS=$(ROUTE_THREADS),$(ECO_RUN_DIR))

# Fill and write the final database and its GDS
eco_final: eco_repair
	$(call flow_stage,eco_final,$(ECO_RUN_DIR)/eco_repair.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/final.tcl,$(ECO_RUN_DIR)/final.odb,\
	  $(call flow_openroad,final,FLOW_RUN_DIR=$(ECO_RUN_DIR) FLOW_FINAL_SOURCE=4_repaired),,$(ECO_RUN_DIR))

eco_gds: eco_final
	$(call flow_stage,eco_gds,$(ECO_RUN_DIR)/eco_final.sha $(FLOW_SCRIPTS)/gds.sh $(FLOW_VIEWS),$(ECO_RUN_DIR)/final.gds,\
	  cd $(FLOW_PROJECT) && $(FLOW_ENV) FLOW_RUN_DIR=$(ECO_RUN_DIR) bash $(FLOW_SCRIPTS)/gds.sh,,$(ECO_RUN_DIR))

eco1: eco_gds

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
ECO_OUT := $(OUT)/bogor_mds_eco1
ECO_HANDOFF := $(ECO_RUN_DIR)/handoff
eco_signoff: views eco1
	signoff run $(ECO_CONFIG) $(RECORD) --seed $(ECO_MUTANT_SEED) --out $(ECO_OUT)

eco_checks: views eco1 eco_hit_timing
	@status=0; \
	$(MAKE) -k handoff HANDOFF_ODB=$(ECO_BUILD)/final.odb HANDOFF_GDS=$(ECO_BUILD)/final.gds \
	    HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(ECO_OUT)/report.json || status=1; \
	SIM_BUILD=$(ECO_BUILD)/sim $(MAKE) -k scan_shift_sim capture_sim bist_netlist_sim NETLIST_ODB=$(ECO_BUILD)/final.odb \
	    SCANDEF=$(ECO_HANDOFF)/bogor_mds.scandef SCAN_LISTING=$(ECO_HANDOFF)/bogor_mds_scan_chains.txt || status=1; \
	$(MAKE) targets TARGETS_ODB=$(ECO_BUILD)/final.odb TARGETS_REPORT=$(ECO_OUT)/report.json \
	    TARGETS_DIR=$(ECO_BUILD)/targets || status=1; \
	exit $$status

# Picture of the ECO's block with its new cells marked
eco_image: eco_final
	cd $(FLOW_PROJECT) && $(FLOW_ENV) FLOW_RUN_DIR=$(ECO_RUN_DIR) openroad -no_init -exit $(FLOW_SCRIPTS)/block_image.tcl \
	    > $(ECO_RUN_DIR)/logs/block_image.log 2>&1
	klayout -b -r $(FLOW_SCRIPTS)/block_image.py -rd shapes=$(ECO_RUN_DIR)/final.block \
	  -rd marked=$(ECO_RUN_DIR)/new_cells.txt -rd png=$(FLOW_PROJECT)/runs/eco1.png

# Run the cone copy and the hit sizing on bad inputs, each of which must fail
eco_patch_cases: eco_repair
	cd $(FLOW_PROJECT) && $(ECO_ENV) bash eco/patch_cases.sh
