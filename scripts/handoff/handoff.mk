# Bogor-MDS hand-off views

HANDOFF_SCRIPTS    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_PROJECT    := $(abspath $(HANDOFF_SCRIPTS)/../..)
HANDOFF_ODB        ?= build/flow/bogor_mds/final.odb
HANDOFF_GDS        ?= build/flow/bogor_mds/final.gds
HANDOFF_DIR        := $(HANDOFF_PROJECT)/build/handoff
HANDOFF_VIEWS      := $(HANDOFF_PROJECT)/build/views
HANDOFF_THREADS    := 4
FLOW_HOME          ?= /opt/orfs/flow

# The timing of every mode is compared with this sign-off report
HANDOFF_SIGNOFF_REPORT ?= build/signoff/bogor_mds/report.json

# A database without routing has nothing to extract. HANDOFF_PARASITICS=estimate
# then writes the SPEF from placement, to try the views before routing.
HANDOFF_PARASITICS ?= extract

HANDOFF_MODES   := func shift capture mbist
HANDOFF_CORNERS := SS TT FF

HANDOFF_PRODUCTS := bogor_mds.lef $(foreach corner,$(HANDOFF_CORNERS),bogor_mds_$(corner).lib) \
                    bogor_mds.v bogor_mds_physical.v bogor_mds.spef \
                    $(foreach mode,$(HANDOFF_MODES),bogor_mds_$(mode).sdc)

HANDOFF_ENV := FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(HANDOFF_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) \
               HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

# The checks read these views, so a bad one can be given on the command line
HANDOFF_LIBERTY_SS ?= $(HANDOFF_DIR)/bogor_mds_SS.lib
HANDOFF_LIBERTY_TT ?= $(HANDOFF_DIR)/bogor_mds_TT.lib
HANDOFF_LIBERTY_FF ?= $(HANDOFF_DIR)/bogor_mds_FF.lib
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/bogor_mds.lef
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_DIR)/bogor_mds.v
HANDOFF_CHECK_PHYSICAL ?= $(HANDOFF_DIR)/bogor_mds_physical.v
handoff_sdc_view = $(or $(HANDOFF_SDC_$(1)),$(HANDOFF_DIR)/bogor_mds_$(1).sdc)

define handoff_newline


endef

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

# Run one check and note a failure without stopping, so that every check reports
# $(1) log name, $(2) command
define handoff_check_session
	@echo "handoff: checking $(1), log in $(HANDOFF_DIR)/logs/$(1).log"
	@( cd $(HANDOFF_PROJECT) && $(2) ) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^check:' $(HANDOFF_DIR)/logs/$(1).log; \
	if [ $$status -ne 0 ]; then \
	    grep -E '^Error' $(HANDOFF_DIR)/logs/$(1).log; \
	    echo "handoff: CHECK $(1) FAILED"; echo $(1) >> $(HANDOFF_DIR)/logs/failed_checks; \
	fi
endef

handoff_openroad = $(HANDOFF_ENV) $(2) openroad -threads $(HANDOFF_THREADS) -no_init -exit $(HANDOFF_SCRIPTS)/$(1)
handoff_sta = $(HANDOFF_ENV) $(2) sta -no_init -exit $(HANDOFF_SCRIPTS)/$(1)

# Check commands, each with the view under check as its argument
handoff_timing_check = HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_REPORT=$(abspath $(1)) tclsh $(HANDOFF_SCRIPTS)/timing_summary.tcl
handoff_corner_check = HANDOFF_DIR=$(HANDOFF_DIR) LIBERTY_SS=$(1) LIBERTY_TT=$(2) LIBERTY_FF=$(3) \
                       sta -no_init -exit $(HANDOFF_SCRIPTS)/check_liberty_corners.tcl
handoff_arc_check = HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$(1) LIBERTY=$(2) FLAT_ARCS=$(HANDOFF_DIR)/work/flat_arcs_$(1).txt \
                    sta -no_init -exit $(HANDOFF_SCRIPTS)/check_liberty_arcs.tcl
handoff_lef_check = $(call handoff_openroad,check_lef.tcl,CHECK_LEF=$(1))
handoff_netlist_check = $(call handoff_openroad,check_netlists.tcl,CHECK_NETLIST=$(1) CHECK_PHYSICAL_NETLIST=$(2))
handoff_sdc_check = $(call handoff_sta,check_sdc.tcl,HANDOFF_MODE=$(1) HANDOFF_CORNER=SS CHECK_SDC=$(2) CHECK_NETLIST=$(HANDOFF_CHECK_NETLIST))

# Time every mode at every corner, one corner in each session
define handoff_timing_sessions
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,timing_$(mode)_$(corner),$(call handoff_openroad,handoff_timing.tcl,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner)))$(handoff_newline)))
endef

# Check every view against its source, and fail at the end if any check failed
define handoff_checks
	@rm -f $(HANDOFF_DIR)/logs/failed_checks
	$(call handoff_check_session,check_timing,$(call handoff_timing_check,$(HANDOFF_SIGNOFF_REPORT)))
	$(call handoff_check_session,check_corners,$(call handoff_corner_check,$(HANDOFF_LIBERTY_SS),$(HANDOFF_LIBERTY_TT),$(HANDOFF_LIBERTY_FF)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_session,flat_arcs_$(corner),$(call handoff_openroad,liberty_flat_arcs.tcl,HANDOFF_CORNER=$(corner)))$(handoff_newline))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_session,check_arcs_$(corner),$(call handoff_arc_check,$(corner),$(HANDOFF_LIBERTY_$(corner))))$(handoff_newline))
	$(call handoff_check_session,check_lef,$(call handoff_lef_check,$(HANDOFF_CHECK_LEF)))
	$(call handoff_check_session,check_netlists,$(call handoff_netlist_check,$(HANDOFF_CHECK_NETLIST),$(HANDOFF_CHECK_PHYSICAL)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_session,check_sdc_$(mode),$(call handoff_sdc_check,$(mode),$(call handoff_sdc_view,$(mode))))$(handoff_newline))
	@if [ -s $(HANDOFF_DIR)/logs/failed_checks ]; then \
	    echo "handoff: checks failed: $$(tr '\n' ' ' < $(HANDOFF_DIR)/logs/failed_checks)"; exit 1; \
	fi
	@echo "handoff: every check passed"
endef

.PHONY: handoff handoff_timing handoff_check handoff_cases

# Build every view from the final database, time every mode and check the views
# Old products are removed first, so a failed step can't leave a stale view
# behind. Parasitics come first, because the Liberty views and the timing read
# them, and the timing comes before the SDC, which takes its clock arrivals.
# The macro views are named as the Makefile's rule names them.
handoff: build/views/fakeram7_256x32.lib build/views/fakeregfile_64x64.lib \
         build/views/fakeram7_256x32.lef build/views/fakeregfile_64x64.lef
	@test -s $(HANDOFF_ODB) || { echo "handoff: no database at $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_PRODUCTS) bogor_mds.gds timing work)
	@echo "handoff: views of $(HANDOFF_ODB) in $(HANDOFF_DIR)"
	$(call handoff_session,spef,$(call handoff_openroad,handoff_spef.tcl))
	$(call handoff_session,lef,$(call handoff_openroad,handoff_lef.tcl))
	$(call handoff_session,netlist,$(call handoff_openroad,handoff_netlist.tcl))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,liberty_$(corner),$(call handoff_openroad,handoff_liberty.tcl,HANDOFF_CORNER=$(corner)))$(handoff_newline))
	$(handoff_timing_sessions)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,sdc_$(mode),HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(mode) tclsh $(HANDOFF_SCRIPTS)/handoff_sdc.tcl)$(handoff_newline))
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
	$(handoff_checks)
	@$(MAKE) --no-print-directory scan_definition NETLIST_ODB=$(HANDOFF_ODB)
	@echo "handoff: done$(if $(filter estimate,$(HANDOFF_PARASITICS)), on placement estimates and not for hand-off)"

# Time every mode at every corner on the hand-off parasitics and compare with sign-off
handoff_timing:
	@test -s $(HANDOFF_DIR)/bogor_mds.spef || { echo "handoff: no parasitics in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -rf $(HANDOFF_DIR)/timing
	$(handoff_timing_sessions)
	$(call handoff_session,check_timing,$(call handoff_timing_check,$(HANDOFF_SIGNOFF_REPORT)))

# Check the views that make handoff built
handoff_check:
	@mkdir -p $(HANDOFF_DIR)/logs
	$(handoff_checks)

# Run each check on a bad view from tests/cases and require it to fail
# $(1) case name, $(2) command that writes the bad view, $(3) check command,
# $(4) text that the failing check must print
HANDOFF_CASES := $(HANDOFF_DIR)/cases
define handoff_case
	@echo "handoff case $(1): expecting a failure"
	@mkdir -p $(HANDOFF_CASES); \
	( cd $(HANDOFF_PROJECT) && $(2) ) || { echo "handoff case $(1): could not write the bad view"; exit 1; }; \
	( cd $(HANDOFF_PROJECT) && $(3) ) > $(HANDOFF_CASES)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q -- "$(4)" $(HANDOFF_CASES)/$(1).log; then \
	    grep -m 1 -- "$(4)" $(HANDOFF_CASES)/$(1).log; \
	    echo "handoff case $(1): failed as expected"; \
	else \
	    echo "handoff case $(1): the check did not fail with '$(4)', see $(HANDOFF_CASES)/$(1).log"; exit 1; \
	fi
endef

handoff_cases:
	$(call handoff_case,timing,awk -f tests/cases/signoff_report_shifted.awk $(HANDOFF_SIGNOFF_REPORT) > $(HANDOFF_CASES)/report.json,\
	  $(call handoff_timing_check,$(HANDOFF_CASES)/report.json),setup differs by)
	$(call handoff_case,liberty_corners,sed -f tests/cases/liberty_ss_as_ff.sed $(HANDOFF_DIR)/bogor_mds_SS.lib > $(HANDOFF_CASES)/bogor_mds_FF.lib,\
	  $(call handoff_corner_check,$(HANDOFF_DIR)/bogor_mds_SS.lib,$(HANDOFF_DIR)/bogor_mds_TT.lib,$(HANDOFF_CASES)/bogor_mds_FF.lib),are not faster at FF)
	$(call handoff_case,liberty_arcs,awk -f tests/cases/liberty_slow_output.awk $(HANDOFF_DIR)/bogor_mds_SS.lib > $(HANDOFF_CASES)/bogor_mds_SS.lib,\
	  $(call handoff_arc_check,SS,$(HANDOFF_CASES)/bogor_mds_SS.lib),grant_0_valid .* over)
	$(call handoff_case,lef,awk -f tests/cases/lef_pin_off_edge.awk $(HANDOFF_DIR)/bogor_mds.lef > $(HANDOFF_CASES)/bogor_mds.lef,\
	  $(call handoff_lef_check,$(HANDOFF_CASES)/bogor_mds.lef),cancel_0 at .* is off the east edge)
	$(call handoff_case,netlists,awk -f tests/cases/netlist_missing_buffer.awk $(HANDOFF_DIR)/bogor_mds.v > $(HANDOFF_CASES)/bogor_mds.v,\
	  $(call handoff_netlist_check,$(HANDOFF_CASES)/bogor_mds.v,$(HANDOFF_CHECK_PHYSICAL)),is missing from the logical netlist)
	$(call handoff_case,sdc,sed -f tests/cases/sdc_renamed_port.sed $(HANDOFF_DIR)/bogor_mds_func.sdc > $(HANDOFF_CASES)/bogor_mds_func.sdc,\
	  $(call handoff_sdc_check,func,$(HANDOFF_CASES)/bogor_mds_func.sdc),port 'load_cancel_\*' not found)
	$(call handoff_case,sdc_release_1_0,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=shift HANDOFF_CONSTRAINTS=tests/cases/shift_release_1_0 \
	  HANDOFF_SDC_OUT=$(HANDOFF_CASES)/bogor_mds_shift.sdc tclsh $(HANDOFF_SCRIPTS)/handoff_sdc.tcl,\
	  $(call handoff_sdc_check,shift,$(HANDOFF_CASES)/bogor_mds_shift.sdc),registers unclocked)
	@echo "handoff cases: every check failed on its bad view"
