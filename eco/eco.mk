# Bogor-MDS ECO 1: minimum hold confidence

ECO_BUILD := build/eco1
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCH := eco/min_confidence.patch
ECO_CONFIG := signoff/bogor_mds_eco1.toml

.PHONY: eco_source eco_function eco_reset_sim eco_synth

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

eco_synth: eco_source views
	$(call flow_stage,eco_synth,$(FLOW_SCRIPTS)/config.mk $(FLOW_RTL) $(ECO_PATCH) $(FLOW_SDC) $(FLOW_VIEWS),$(ECO_RUN_DIR)/1_synth.v,\
	  $(ECO_ORFS_MAKE) clean_synth && $(ECO_ORFS_MAKE) synth && \
	  cp $(ECO_RUN_DIR)/orfs/results/asap7/bogor_mds/base/1_2_yosys.v $(ECO_RUN_DIR)/1_synth.v,,$(ECO_RUN_DIR))
