# cuc implementation: synthesis, floorplan and placement

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL = place

DESIGN ?= cuc
BLOCK_DIR = flow/$(DESIGN)
FLOW_LIB = flow/lib
BUILD_DIR ?= build/$(DESIGN)
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
STAMP_DIR = $(BUILD_DIR)/stamps
THREADS = 4
comma = ,
empty =
space = $(empty) $(empty)

include $(BLOCK_DIR)/setup.mk
include $(FLOW_LIB)/asap7.mk
include $(sort $(wildcard tools/*.mk))

SYNTH_NETLIST = $(BUILD_DIR)/synth.v
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

export DESIGN BLOCK_DIR FLOW_LIB BUILD_DIR LOG_DIR REPORT_DIR THREADS RTL_FILES SYNTH_NETLIST

# Each stage is keyed on the content of its inputs and on the key of the stage before it, so a
# stage reruns when an input changes, whatever the file dates say.
content_key = $(shell (echo '$(1)'; cat $(2)) | sha1sum | cut -c1-16)

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(wildcard tools/*.mk)
synth_KEY := $(call content_key,$(DESIGN_TOP) $(RTL_FILES) $(LIB_FILES) $(DONT_USE_CELLS),$(SYNTH_INPUTS))
synth_STAMP := $(STAMP_DIR)/synth.$(synth_KEY)

.PHONY: synth
synth: $(synth_STAMP)
$(synth_STAMP):
	@mkdir -p $(LOG_DIR) $(REPORT_DIR) $(STAMP_DIR)
	@rm -f $(STAMP_DIR)/synth.*
	@echo "synth: $(SYNTH_NETLIST)"
	@start=$$(date +%s); \
	 $(SYNTH) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }; \
	 echo "synth $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt
	@touch $@

LAYOUT_VALUES = $(foreach setting,$(BLOCK_SETTINGS) $(PLATFORM_SETTINGS),$(setting)=$($(setting)))
LAYOUT_COMMON = $(FLOW_LIB)/open.tcl $(FLOW_LIB)/save.tcl $(BLOCK_DIR)/setup.mk $(FLOW_LIB)/asap7.mk $(SDC_FILE)

# stage, stage before, own inputs
define layout_stage
$(1)_KEY := $$(call content_key,$$($(2)_KEY) $$(LAYOUT_VALUES),$$(LAYOUT_COMMON) $(FLOW_LIB)/$(1).tcl $(3))
$(1)_STAMP := $$(STAMP_DIR)/$(1).$$($(1)_KEY)
.PHONY: $(1)
$(1): $$($(1)_STAMP)
$$($(1)_STAMP): | $$($(2)_STAMP)
	@rm -f $$(STAMP_DIR)/$(1).*
	@echo "$(1): $$(BUILD_DIR)/$(1).odb"
	@start=$$$$(date +%s); \
	 IN_DB=$$(BUILD_DIR)/$(2).odb OUT_DB=$$(BUILD_DIR)/$(1) $$(PNR) $$(FLOW_LIB)/$(1).tcl > $$(LOG_DIR)/$(1).log 2>&1 \
	   || { tail -20 $$(LOG_DIR)/$(1).log; exit 1; }; \
	 echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $$(LOG_DIR)/times.txt
	@touch $$@
endef

$(eval $(call layout_stage,floorplan,synth,$(BLOCK_DIR)/floorplan.tcl))
$(eval $(call layout_stage,scan_swap,floorplan,))
$(eval $(call layout_stage,taps,scan_swap,))
$(eval $(call layout_stage,pdn,taps,$(BLOCK_DIR)/pdn.tcl))
$(eval $(call layout_stage,pins,pdn,))
$(eval $(call layout_stage,global_place,pins,))
$(eval $(call layout_stage,scan_stitch,global_place,))
$(eval $(call layout_stage,repair,scan_stitch,))
$(eval $(call layout_stage,detail_place,repair,))

.PHONY: place checks equiv check image ci versions clean
place: detail_place checks

# Placement, macro, supply and constraint checks. CHECK_DB and CHECK_SDC_<mode> can point them at other files.
CHECK_DB ?= $(BUILD_DIR)/detail_place.odb
CHECK_MODES = func shift
CHECK_SDC_func ?= $(SDC_FILE)
CHECK_SDC_shift ?= $(SHIFT_SDC_FILE)
checks: $(if $(filter $(CHECK_DB),$(BUILD_DIR)/detail_place.odb),$(detail_place_STAMP))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "checks: $(CHECK_DB)"
	@failed=0; \
	 CHECK_DB=$(CHECK_DB) $(PNR) $(FLOW_LIB)/check_layout.tcl > $(LOG_DIR)/checks_layout.log 2>&1 \
	   || { grep -h -e '^FAIL' -e 'Error' $(LOG_DIR)/checks_layout.log; failed=1; }; \
	 $(foreach mode,$(CHECK_MODES),CHECK_DB=$(CHECK_DB) CHECK_MODE=$(mode) CHECK_SDC=$(CHECK_SDC_$(mode)) \
	   $(PNR) $(FLOW_LIB)/check_constraints.tcl > $(LOG_DIR)/checks_$(mode).log 2>&1 \
	   || { grep -h -e '^FAIL' -e '^  ' -e 'Error' $(LOG_DIR)/checks_$(mode).log; failed=1; };) \
	 exit $$failed

# Equivalence of the placed netlist with the RTL. The checker refuses inputs in its working folder and paths
# through a link, so it runs in the real folder with its inputs one level down.
EQUIV_DIR = $(BUILD_DIR)/equiv
equiv: $(detail_place_STAMP)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	@echo "equiv: $(BUILD_DIR)/detail_place.odb"
	@IN_DB=$(BUILD_DIR)/detail_place.odb NETLIST=$(EQUIV_DIR)/inputs/netlist.v \
	  $(PNR) $(FLOW_LIB)/equiv_netlist.tcl > $(LOG_DIR)/equiv_netlist.log 2>&1
	@$(EQUIV_REFERENCE) $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) \
	  > $(LOG_DIR)/equiv_reference.log 2>&1
	@cp -rl $(SYNTH_STAGES) $(EQUIV_DIR)/inputs/stages
	@$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); times=$$(realpath $(LOG_DIR))/times.txt; \
	 cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml > equiv.out 2>&1 || { tail -20 equiv.out; exit 1; }; \
	 tail -1 equiv.out; echo "equiv $$(( $$(date +%s) - start )) s" >> $$times

# floorplan and scan targets on the placed layout
CHECK_DEF ?= $(BUILD_DIR)/detail_place.def
check: $(if $(filter $(CHECK_DEF),$(BUILD_DIR)/detail_place.def),$(detail_place_STAMP))
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) scripts/check_floorplan.tcl

IMAGE ?= doc/$(DESIGN)_placed.png
image: $(detail_place_STAMP)
	QT_QPA_PLATFORM=offscreen IN_DEF=$(BUILD_DIR)/detail_place.def IMAGE=$(IMAGE) $(OPENROAD) $(FLOW_LIB)/image.tcl

# Landing checks: sources, the flow through placement with its checks, equivalence, the placed
# layout's constraints and taps, and the floorplan. Every step runs, and the last line counts them.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF = signoff run -j $(THREADS) $(SIGNOFF_CONFIG)
CI_STEPS = sources place equiv early floorplan
ci:
	@passed=0; failed=0; \
	 for step in $(CI_STEPS); do \
	   start=$$(date +%s); \
	   if $(MAKE) --no-print-directory ci_$$step; then passed=$$((passed + 1)); result=passed; \
	   else failed=$$((failed + 1)); result=FAILED; fi; \
	   echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	 done; \
	 echo "ci: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

.PHONY: $(addprefix ci_,$(CI_STEPS))
ci_sources:
	$(SIGNOFF) --only lock,design,bench
ci_place: place
ci_equiv: equiv
ci_early: place
	$(SIGNOFF) --early $(BUILD_DIR)/detail_place.def
ci_floorplan: check

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(SYNTH_NETLIST)
