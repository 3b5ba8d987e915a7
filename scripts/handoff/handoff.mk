# Bogor-MDS hand-off views

HANDOFF_SCRIPTS    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_PROJECT    := $(abspath $(HANDOFF_SCRIPTS)/../..)
HANDOFF_ODB        ?= build/flow/bogor_mds/final.odb
HANDOFF_GDS        ?= build/flow/bogor_mds/final.gds
HANDOFF_DIR        := $(HANDOFF_PROJECT)/build/handoff
HANDOFF_VIEWS      := $(HANDOFF_PROJECT)/build/views
HANDOFF_THREADS    := 4
FLOW_HOME          ?= /opt/orfs/flow

# A database without routing has nothing to extract. HANDOFF_PARASITICS=estimate
# then writes the SPEF from placement, to try the views before routing.
HANDOFF_PARASITICS ?= extract

HANDOFF_PRODUCTS := bogor_mds.lef bogor_mds_SS.lib bogor_mds_TT.lib bogor_mds_FF.lib \
                    bogor_mds.v bogor_mds.spef bogor_mds.sdc

HANDOFF_ENV := FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(HANDOFF_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) \
               HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

# The corner check reads these views, so a bad set can be given on the command line
HANDOFF_LIBERTY_SS ?= $(HANDOFF_DIR)/bogor_mds_SS.lib
HANDOFF_LIBERTY_TT ?= $(HANDOFF_DIR)/bogor_mds_TT.lib
HANDOFF_LIBERTY_FF ?= $(HANDOFF_DIR)/bogor_mds_FF.lib

# Run one session from the project's root, timed, with its log in build/handoff/logs
# $(1) log name, $(2) command
define handoff_session
	@echo "handoff: running $(1), log in $(HANDOFF_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	( cd $(HANDOFF_PROJECT) && $(2) ) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(handoff|check):' $(HANDOFF_DIR)/logs/$(1).log; \
	if [ $$status -ne 0 ]; then echo "handoff: $(1) failed"; tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; fi; \
	echo "handoff: $(1) done in $$(( $$(date +%s) - start )) s"
endef

handoff_openroad = $(HANDOFF_ENV) $(2) openroad -threads $(HANDOFF_THREADS) -no_init -exit $(HANDOFF_SCRIPTS)/$(1)

handoff_corner_check = HANDOFF_DIR=$(HANDOFF_DIR) LIBERTY_SS=$(HANDOFF_LIBERTY_SS) \
                       LIBERTY_TT=$(HANDOFF_LIBERTY_TT) LIBERTY_FF=$(HANDOFF_LIBERTY_FF) \
                       sta -no_init -exit $(HANDOFF_SCRIPTS)/check_liberty_corners.tcl

.PHONY: handoff handoff_check

# Build every view from the final database
# Old products are removed first, so a failed step can't leave a stale view
# behind. Parasitics come first, because every Liberty corner reads them.
# The macro views are named as the Makefile's rule names them.
handoff: build/views/fakeram7_256x32.lib build/views/fakeregfile_64x64.lib \
         build/views/fakeram7_256x32.lef build/views/fakeregfile_64x64.lef
	@test -s $(HANDOFF_ODB) || { echo "handoff: no database at $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_PRODUCTS) bogor_mds.gds)
	@echo "handoff: views of $(HANDOFF_ODB) in $(HANDOFF_DIR)"
	$(call handoff_session,spef,$(call handoff_openroad,handoff_spef.tcl))
	$(call handoff_session,lef,$(call handoff_openroad,handoff_lef.tcl))
	$(call handoff_session,netlist,$(call handoff_openroad,handoff_netlist.tcl))
	$(call handoff_session,liberty_SS,$(call handoff_openroad,handoff_liberty.tcl,HANDOFF_CORNER=SS))
	$(call handoff_session,liberty_TT,$(call handoff_openroad,handoff_liberty.tcl,HANDOFF_CORNER=TT))
	$(call handoff_session,liberty_FF,$(call handoff_openroad,handoff_liberty.tcl,HANDOFF_CORNER=FF))
	@if [ -f $(HANDOFF_GDS) ]; then \
	    cp $(HANDOFF_GDS) $(HANDOFF_DIR)/bogor_mds.gds && echo "handoff: copied $(HANDOFF_GDS)"; \
	else \
	    echo "handoff: no GDS at $(HANDOFF_GDS), so bogor_mds.gds is not written"; \
	fi
	@missing=0; \
	for product in $(HANDOFF_PRODUCTS) $(if $(wildcard $(HANDOFF_GDS)),bogor_mds.gds); do \
	    if [ -s $(HANDOFF_DIR)/$$product ]; then \
	        echo "handoff: $$product, $$(stat -c %s $(HANDOFF_DIR)/$$product) bytes"; \
	    else \
	        echo "handoff: $$product is missing or empty"; missing=1; \
	    fi; \
	done; \
	exit $$missing
	$(call handoff_session,corner_check,$(handoff_corner_check))
	@echo "handoff: done$(if $(filter estimate,$(HANDOFF_PARASITICS)), on placement estimates and not for hand-off)"

# Check that the views' clock-to-output falls from SS to TT to FF
handoff_check:
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call handoff_session,corner_check,$(handoff_corner_check))
