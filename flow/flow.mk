# Bogor-MDS physical flow through placement

FLOW_SCRIPTS  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT  := $(abspath $(FLOW_SCRIPTS)/..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= $(FLOW_PROJECT)/build/flow
FLOW_RUN_DIR  ?= $(FLOW_BUILD)/bogor_mds
FLOW_SDC      ?= $(FLOW_PROJECT)/flow/bogor_mds.sdc
VIEWS_DIR     ?= $(FLOW_PROJECT)/build/views
QUEUE_ENTRIES ?= 48
WORKLOAD_MW   ?= 40

# Pin the thread count, since runs repeat exactly only at a fixed count
FLOW_THREADS := 4
ROUTE_THREADS := 12

# The platform sets its own list, so this one goes on make's command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Name the macro views, since they may not exist yet when make reads this file
FLOW_MACROS   := fakeram7_256x32 fakeregfile_64x64
FLOW_VIEWS    := $(foreach ext,lib lef,$(foreach macro,$(FLOW_MACROS),$(VIEWS_DIR)/$(macro).$(ext)))
FLOW_RTL      := $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))
FLOW_COMMON   := $(FLOW_SCRIPTS)/common.tcl $(FLOW_SDC) $(FLOW_VIEWS)
FLOW_SETTINGS := QUEUE_ENTRIES=$(QUEUE_ENTRIES) THREADS=$(FLOW_THREADS) WORKLOAD_MW=$(WORKLOAD_MW) DONT_USE=$(FLOW_DONT_USE)

FLOW_ENV := FLOW_RUN_DIR=$(FLOW_RUN_DIR) FLOW_SDC=$(FLOW_SDC) VIEWS_DIR=$(VIEWS_DIR) \
            FLOW_HOME=$(FLOW_HOME) WORKLOAD_MW=$(WORKLOAD_MW) ROUTE_THREADS=$(ROUTE_THREADS)

ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(FLOW_SCRIPTS)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base \
             QUEUE_ENTRIES=$(QUEUE_ENTRIES) SDC_FILE=$(FLOW_SDC) VIEWS_DIR=$(VIEWS_DIR) \
             NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Run a stage only when the content of its inputs has changed
# $(1) stage name, $(2) input files, $(3) output file, $(4) command, $(5) extra
# settings, $(6) run folder if not the flow's. The hash covers the previous
# stage's stamp, so a change upstream reruns every stage below it. Dates are
# never compared.
define flow_stage
	@mkdir -p $(or $(6),$(FLOW_RUN_DIR))/logs
	@stamp=$(or $(6),$(FLOW_RUN_DIR))/$(1).sha; \
	hash=$$( { cat $(2); echo "$(FLOW_SETTINGS)$(5)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $$stamp ] && [ -f $(3) ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	    echo "flow: $(1) is up to date"; \
	else \
	    echo "flow: running $(1), log in $(or $(6),$(FLOW_RUN_DIR))/logs/$(1).log"; \
	    rm -f $$stamp; \
	    ( $(4) ) > $(or $(6),$(FLOW_RUN_DIR))/logs/$(1).log 2>&1; \
	    status=$$?; \
	    grep -E '^(Error|\[ERROR)|^flow:|worst static|standard cells|^(Die|Bands|Removed|Swapped|Chains|Saved|Buffered|Clustered|Added|Hung|Delayed)' $(or $(6),$(FLOW_RUN_DIR))/logs/$(1).log; \
	    if [ $$status -ne 0 ]; then echo "flow: $(1) failed"; tail -n 20 $(or $(6),$(FLOW_RUN_DIR))/logs/$(1).log; exit 1; fi; \
	    echo $$hash > $$stamp; \
	    echo "flow: $(1) done"; \
	fi
endef

# Run one openroad stage script
flow_openroad = cd $(FLOW_PROJECT) && $(FLOW_ENV) $(2) openroad -threads $(FLOW_THREADS) -no_init -exit $(FLOW_SCRIPTS)/$(1).tcl

.PHONY: synth floorplan pdn ir_floorplan scan_swap global_place scan_stitch \
        detail_place repair place check_place cts cts_repair global_route detail_route \
        extract eco final gds route layout_image routed_image block_image

# Synthesize
# ORFS compares dates, so its synthesis results are cleared before a rerun.
synth:
	$(call flow_stage,synth,$(FLOW_SCRIPTS)/config.mk $(FLOW_RTL) $(FLOW_SDC) $(FLOW_VIEWS),$(FLOW_RUN_DIR)/1_synth.v,\
	  $(ORFS_MAKE) clean_synth && $(ORFS_MAKE) synth && \
	  cp $(FLOW_BUILD)/results/asap7/bogor_mds/base/1_2_yosys.v $(FLOW_RUN_DIR)/1_synth.v)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_RUN_DIR)/synth.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl,$(FLOW_RUN_DIR)/2_floorplan.odb,\
	  $(call flow_openroad,floorplan))

pdn: floorplan
	$(call flow_stage,pdn,$(FLOW_RUN_DIR)/floorplan.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl,$(FLOW_RUN_DIR)/2_pdn.odb,\
	  $(call flow_openroad,pdn))

ir_floorplan: pdn
	$(call flow_stage,ir_floorplan,$(FLOW_RUN_DIR)/pdn.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/ir.tcl,$(FLOW_RUN_DIR)/reports/ir_floorplan.rpt,\
	  $(call flow_openroad,ir))

scan_swap: ir_floorplan
	$(call flow_stage,scan_swap,$(FLOW_RUN_DIR)/ir_floorplan.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/scan_swap.tcl,$(FLOW_RUN_DIR)/3_scan_swap.odb,\
	  $(call flow_openroad,scan_swap))

global_place: scan_swap
	$(call flow_stage,global_place,$(FLOW_RUN_DIR)/scan_swap.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/global_place.tcl,$(FLOW_RUN_DIR)/3_global_place.odb,\
	  $(call flow_openroad,global_place))

scan_stitch: global_place
	$(call flow_stage,scan_stitch,$(FLOW_RUN_DIR)/global_place.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/scan_stitch.tcl,$(FLOW_RUN_DIR)/3_scan_stitch.odb,\
	  $(call flow_openroad,scan_stitch))

detail_place: scan_stitch
	$(call flow_stage,detail_place,$(FLOW_RUN_DIR)/scan_stitch.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/detail_place.tcl,$(FLOW_RUN_DIR)/3_detail_place.odb,\
	  $(call flow_openroad,detail_place))

repair: detail_place
	$(call flow_stage,repair,$(FLOW_RUN_DIR)/detail_place.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/repair.tcl \
	  $(FLOW_SCRIPTS)/report_timing.tcl $(wildcard $(FLOW_PROJECT)/constraints/*.sdc),$(FLOW_RUN_DIR)/4_placed.odb,\
	  $(call flow_openroad,repair) && $(call flow_openroad,report_timing,FLOW_MODE=func))

place: repair

check_place: place
	cd $(FLOW_RUN_DIR) && $(FLOW_ENV) openroad -threads $(FLOW_THREADS) -no_init -exit \
	  $(FLOW_PROJECT)/scripts/check_floorplan.tcl

cts: repair
	$(call flow_stage,cts,$(FLOW_RUN_DIR)/repair.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/cts.tcl,$(FLOW_RUN_DIR)/4_cts_tree.odb,\
	  $(call flow_openroad,cts))

cts_repair: cts
	$(call flow_stage,cts_repair,$(FLOW_RUN_DIR)/cts.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/cts_repair.tcl,$(FLOW_RUN_DIR)/4_cts.odb,\
	  $(call flow_openroad,cts_repair))

global_route: cts_repair
	$(call flow_stage,global_route,$(FLOW_RUN_DIR)/cts_repair.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/global_route.tcl,$(FLOW_RUN_DIR)/5_global_route.odb,\
	  $(call flow_openroad,global_route))

# Detailed routing runs on its own pinned thread count
detail_route: global_route
	$(call flow_stage,detail_route,$(FLOW_RUN_DIR)/global_route.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/detail_route.tcl,$(FLOW_RUN_DIR)/5_route.odb,\
	  $(call flow_openroad,detail_route), ROUTE_THREADS=$(ROUTE_THREADS))

# Extract the routed nets for the ECO, in a session that writes no database
extract: detail_route
	$(call flow_stage,extract,$(FLOW_RUN_DIR)/detail_route.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/extract.tcl,$(FLOW_RUN_DIR)/5_route.spef,\
	  $(call flow_openroad,extract,FLOW_EXTRACT_SOURCE=5_route))

# Repair the last violations on the routed database
# Each round is extracted and timed in every sign-off mode at SS and FF, and
# another round follows while a check fails, up to three.
FLOW_ECO_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,corners.tcl eco.sh eco_verdict.sh eco.tcl eco_route.tcl eco_check.tcl extract.tcl)
FLOW_MODE_SDC := $(sort $(wildcard $(FLOW_PROJECT)/constraints/*.sdc $(FLOW_PROJECT)/constraints/shift/*.sdc))
eco: extract
	$(call flow_stage,eco,$(FLOW_RUN_DIR)/extract.sha $(FLOW_COMMON) $(FLOW_ECO_SCRIPTS) $(FLOW_MODE_SDC),$(FLOW_RUN_DIR)/5_eco.odb,\
	  cd $(FLOW_PROJECT) && $(FLOW_ENV) FLOW_THREADS=$(FLOW_THREADS) bash $(FLOW_SCRIPTS)/eco.sh, ROUTE_THREADS=$(ROUTE_THREADS))

final: eco
	$(call flow_stage,final,$(FLOW_RUN_DIR)/eco.sha $(FLOW_COMMON) $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/final.tcl,$(FLOW_RUN_DIR)/final.odb,\
	  $(call flow_openroad,final,FLOW_FINAL_SOURCE=5_eco))

gds: final
	$(call flow_stage,gds,$(FLOW_RUN_DIR)/final.sha $(FLOW_SCRIPTS)/gds.sh $(FLOW_VIEWS),$(FLOW_RUN_DIR)/final.gds,\
	  cd $(FLOW_PROJECT) && $(FLOW_ENV) bash $(FLOW_SCRIPTS)/gds.sh)

route: gds

# Picture of the placed block for runs/, with any gcells that overflow in red
layout_image: global_route
	$(call flow_openroad,layout_image,FLOW_IMAGE_STAGE=5_global_route) > $(FLOW_RUN_DIR)/logs/layout_image.log 2>&1
	klayout -b -r $(FLOW_SCRIPTS)/layout_image.py -rd shapes=$(FLOW_RUN_DIR)/5_global_route.shapes \
	  -rd png=$(FLOW_PROJECT)/runs/placed.png -rd width=640 -rd height=420

# Picture of the block by unit for the README
block_image: final
	$(call flow_openroad,block_image) > $(FLOW_RUN_DIR)/logs/block_image.log 2>&1
	klayout -b -r $(FLOW_SCRIPTS)/block_image.py -rd shapes=$(FLOW_RUN_DIR)/final.block \
	  -rd png=$(FLOW_PROJECT)/runs/block.png

# Picture of the routed block for runs/
routed_image: gds
	klayout -zz -r $(FLOW_SCRIPTS)/gds_image.py -rd gds=$(FLOW_RUN_DIR)/final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(FLOW_PROJECT)/runs/routed.png \
	  -rd width=640 -rd height=420
