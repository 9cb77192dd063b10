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
include $(BLOCK_DIR)/finish.mk
include $(FLOW_LIB)/asap7.mk
include $(sort $(wildcard tools/*.mk))

SYNTH_NETLIST = $(BUILD_DIR)/synth.v
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

export DESIGN BLOCK_DIR FLOW_LIB BUILD_DIR LOG_DIR REPORT_DIR THREADS RTL_FILES SYNTH_NETLIST

# Each stage is keyed on the content of its inputs and on the key of the stage before it, so a
# stage reruns when an input changes, whatever the file dates say.
content_key = $(shell (echo '$(1)'; cat $(2)) | sha1sum | cut -c1-16)

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk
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

# stage, stage before, own inputs, own settings
define layout_stage
$(1)_KEY := $$(call content_key,$$($(2)_KEY) $$(LAYOUT_VALUES)$$(if $(4), $$(foreach setting,$(4),$$(setting)=$$($$(setting)))),\
    $$(LAYOUT_COMMON) $(FLOW_LIB)/$(1).tcl $(3))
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
$(eval $(call layout_stage,pins,pdn,$(PIN_FILE)))
$(eval $(call layout_stage,global_place,pins,))
$(eval $(call layout_stage,scan_stitch,global_place,$(FLOW_LIB)/scan_common.tcl))
$(eval $(call layout_stage,repair,scan_stitch,))
$(eval $(call layout_stage,detail_place,repair,))

# From the clock tree on, a stage keys on its own settings in finish.mk, so that a change reruns
# the flow from the stage that reads it.
$(eval $(call layout_stage,cts,detail_place,$(BLOCK_DIR)/clock.tcl $(FLOW_LIB)/clock_tree.tcl,$(CTS_SETTINGS)))
$(eval $(call layout_stage,scan_order,cts,$(FLOW_LIB)/scan_common.tcl))
$(eval $(call layout_stage,cts_repair,scan_order,$(BLOCK_DIR)/clock.tcl,$(CTS_REPAIR_SETTINGS)))
$(eval $(call layout_stage,global_route,cts_repair,$(BLOCK_DIR)/route.tcl,$(GLOBAL_ROUTE_SETTINGS)))
$(eval $(call layout_stage,detail_route,global_route,,$(DETAIL_ROUTE_SETTINGS)))
$(eval $(call layout_stage,final,detail_route,,$(FINAL_SETTINGS)))

# GDS: the final DEF streamed with the kit's layer map, with the cells filled in from the kit's GDS
FINAL_GDS = $(BUILD_DIR)/final.gds
gds: $(FINAL_GDS)
$(FINAL_GDS): $(final_STAMP) $(FLOW_LIB)/merge_gds.py
	@echo "gds: $@"
	@start=$$(date +%s); \
	 klayout -zz -r $(FLOW_LIB)/merge_gds.py -rd lyt=$(KLAYOUT_TECH) -rd def_file=$(BUILD_DIR)/final.def \
	   -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" \
	   -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd gds_out=$@ > $(LOG_DIR)/gds.log 2>&1 \
	   || { tail -20 $(LOG_DIR)/gds.log; exit 1; }; \
	 echo "gds $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt

# Hand-off views: SPEF and a timing model for each corner, each in a session of its own, from an
# SDC without the outside driver, which the model would count into every arc. Then the abstract,
# the netlist and the constraints of each mode.
VIEW_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow fast typical
VIEW_LIBS_slow = $(LAYOUT_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
VIEW_LIBS_typical = $(TYPICAL_LIB_FILES)
MODE_SDC_func = $(SDC_FILE)
MODE_SDC_shift = $(SHIFT_SDC_FILE)
views_STAMP := $(STAMP_DIR)/views.$(final_KEY)
views: $(views_STAMP) $(FINAL_GDS)
$(views_STAMP): $(final_STAMP) $(FLOW_LIB)/views_corner.tcl $(FLOW_LIB)/views_abstract.tcl $(FLOW_LIB)/views_sdc.tcl
	@rm -f $(STAMP_DIR)/views.*
	@mkdir -p $(VIEW_DIR)
	@echo "views: $(VIEW_DIR)"
	@grep -v '^set_driving_cell' $(SDC_FILE) > $(VIEW_DIR)/$(DESIGN)_model.sdc
	@start=$$(date +%s); \
	 $(foreach corner,$(VIEW_CORNERS),IN_DB=$(BUILD_DIR)/final.odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(corner) \
	   VIEW_LIB_FILES="$(VIEW_LIBS_$(corner))" VIEW_SDC=$(VIEW_DIR)/$(DESIGN)_model.sdc RCX_RULES=$(RCX_RULES) \
	   $(PNR) $(FLOW_LIB)/views_corner.tcl > $(LOG_DIR)/views_$(corner).log 2>&1 \
	   || { tail -20 $(LOG_DIR)/views_$(corner).log; exit 1; };) \
	 IN_DB=$(BUILD_DIR)/final.odb VIEW_DIR=$(VIEW_DIR) $(PNR) $(FLOW_LIB)/views_abstract.tcl > $(LOG_DIR)/views_abstract.log 2>&1 \
	   || { tail -20 $(LOG_DIR)/views_abstract.log; exit 1; }; \
	 $(foreach mode,$(CHECK_MODES),IN_DB=$(BUILD_DIR)/final.odb VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$(mode) \
	   VIEW_MODE_SDC=$(MODE_SDC_$(mode)) $(PNR) $(FLOW_LIB)/views_sdc.tcl > $(LOG_DIR)/views_sdc_$(mode).log 2>&1 \
	   || { tail -20 $(LOG_DIR)/views_sdc_$(mode).log; exit 1; };) \
	 echo "views $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt
	@touch $@

# Clock skew and insertion delay at the port registers and the macros, each mode at both corners,
# on the final layout with its extracted parasitics. Port registers may stand 5% of the period or
# 30 ps from their mean, whichever is more. The macros are clocked early on purpose, so their mean
# may stand up to 131 ps ahead of the port registers' (the setup budget of the macros' inputs at
# SS, derived in the plan) and 40 ps after it.
CLOCK_DEF ?= $(BUILD_DIR)/final.def
CLOCK_CORNERS = slow fast
MACRO_LEAD_LIMIT = 131
CLOCK_LIBS_slow = $(LAYOUT_LIB_FILES)
CLOCK_LIBS_fast = $(FAST_LIB_FILES)
clock_check: $(if $(filter $(CLOCK_DEF),$(BUILD_DIR)/final.def),$(views_STAMP))
	@failed=0; \
	 $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	   CLOCK_MODE=$(mode) CLOCK_CORNER=$(corner) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(MODE_SDC_$(mode)) \
	   $(if $(filter $(CLOCK_DEF),$(BUILD_DIR)/final.def),CLOCK_SPEF=$(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
	   CLOCK_LIB_FILES="$(CLOCK_LIBS_$(corner))" CLOCK_MACROS="$(MACROS)" CLOCK_REPORT=$(REPORT_DIR)/clock_$(mode)_$(corner).txt \
	   PORT_SKEW_SHARE=0.05 PORT_SKEW_FLOOR=30 MACRO_OFFSET_LIMIT=40 MACRO_LEAD_LIMIT=$(MACRO_LEAD_LIMIT) \
	   $(OPENROAD) scripts/clock_skew.tcl > $(LOG_DIR)/clock_$(mode)_$(corner).log 2>&1 \
	   || { grep -h '^FAIL' $(REPORT_DIR)/clock_$(mode)_$(corner).txt || tail -5 $(LOG_DIR)/clock_$(mode)_$(corner).log; failed=1; };)) \
	 cat $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_$(mode)_$(corner).txt)) \
	   2>/dev/null | grep -v '^mode' || true; \
	 exit $$failed

# The whole sign-off of revision A and then of revision B on the final layouts: every check of the
# sign-off command, both modes, every corner, then our own checks. It takes up to 36 GB, so only one
# may run at a time. SIGNOFF_ARGS=--record writes the moved figures into runs/signoff.csv. Every step runs, and the last line of each revision counts them. release runs
# the sign-off command's release bars on both. signoff_timing runs slack and electrical alone.
# SIGNOFF_JOBS sets the sign-off command's jobs alone, so that the layouts keep their thread count.
SIGNOFF_STEPS = checks scan reset floorplan clocks
signoff:
	@failed=0; \
	 $(MAKE) --no-print-directory signoff_revision || failed=1; \
	 $(MAKE) --no-print-directory signoff_eco || failed=1; \
	 test $$failed -eq 0
release: gds views gds_eco views_eco
	@failed=0; \
	 for config in $(SIGNOFF_CONFIG) signoff/$(DESIGN)_eco.toml; do \
	   signoff run -j $(SIGNOFF_JOBS) $$config --release || failed=1; \
	 done; \
	 test $$failed -eq 0
signoff_revision: $(FINAL_GDS) views
	@passed=0; failed=0; \
	 for step in $(SIGNOFF_STEPS); do \
	   start=$$(date +%s); \
	   if $(MAKE) --no-print-directory signoff_$$step; then passed=$$((passed + 1)); result=passed; \
	   else failed=$$((failed + 1)); result=FAILED; fi; \
	   echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	 done; \
	 echo "signoff: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0
signoff_timing: $(FINAL_GDS)
	$(SIGNOFF) --only slack,electrical

.PHONY: $(addprefix signoff_,$(SIGNOFF_STEPS))
signoff_checks:
	$(SIGNOFF)
signoff_scan:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/final.v SCAN_CHAINS=$(REPORT_DIR)/scan_chains_ordered.txt
signoff_reset: reset-xcheck
signoff_floorplan:
	$(MAKE) --no-print-directory check CHECK_DEF=$(BUILD_DIR)/final.def ABSTRACT_LEF=$(VIEW_DIR)/$(DESIGN).lef
signoff_clocks: clock_check

.PHONY: place route checks equiv equiv_netlist check image image_routed layout_picture ci versions clean gds views clock_check signoff signoff_revision release signoff_timing
place: detail_place checks
route: final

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
# equiv_netlist compares any database given as EQUIV_DB.
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_DB = $(BUILD_DIR)/detail_place.odb
equiv: $(detail_place_STAMP)
	@$(MAKE) --no-print-directory equiv_netlist
equiv_netlist:
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	@echo "equiv: $(EQUIV_DB)"
	@IN_DB=$(EQUIV_DB) NETLIST=$(EQUIV_DIR)/inputs/netlist.v \
	  $(PNR) $(FLOW_LIB)/equiv_netlist.tcl > $(LOG_DIR)/equiv_netlist.log 2>&1
	@$(EQUIV_REFERENCE) $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) \
	  > $(LOG_DIR)/equiv_reference.log 2>&1
	@cp -rl $(SYNTH_STAGES) $(EQUIV_DIR)/inputs/stages
	@$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); times=$$(realpath $(LOG_DIR))/times.txt; \
	 cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml > equiv.out 2>&1 || { tail -20 equiv.out; exit 1; }; \
	 tail -1 equiv.out; echo "equiv $$(( $$(date +%s) - start )) s" >> $$times

# The worst setup paths into and out of the macros and to their clock gates' enables at the slow
# corner, on the clock tree's database or, with MACRO_PATHS_DB pointing at it, the global route's.
MACRO_PATHS_DB ?= $(BUILD_DIR)/cts_repair.odb
MACRO_PATHS_COUNT = 20
macro_paths:
	@mkdir -p $(REPORT_DIR)
	@IN_DB=$(MACRO_PATHS_DB) MACROS="$(MACROS)" MACRO_PATHS_COUNT=$(MACRO_PATHS_COUNT) \
	  MACRO_PATHS_PARASITICS=$(if $(findstring global_route,$(MACRO_PATHS_DB)),global_route,placement) \
	  $(PNR) scripts/macro_paths.tcl > $(REPORT_DIR)/macro_paths_$(basename $(notdir $(MACRO_PATHS_DB))).txt 2>&1 \
	  || { tail -5 $(REPORT_DIR)/macro_paths_$(basename $(notdir $(MACRO_PATHS_DB))).txt; exit 1; }
	@echo "macro_paths: $(REPORT_DIR)/macro_paths_$(basename $(notdir $(MACRO_PATHS_DB))).txt"

# floorplan and scan targets on the placed layout
CHECK_DEF ?= $(BUILD_DIR)/detail_place.def
# the abstract's keep-out is checked too where one is named
ABSTRACT_LEF ?=
check: $(if $(filter $(CHECK_DEF),$(BUILD_DIR)/detail_place.def),$(detail_place_STAMP))
	CHECK_DEF=$(CHECK_DEF) ABSTRACT_LEF=$(ABSTRACT_LEF) $(OPENROAD) scripts/check_floorplan.tcl

IMAGE ?= doc/$(DESIGN)_placed.png
image: $(detail_place_STAMP)
	QT_QPA_PLATFORM=offscreen IN_DEF=$(BUILD_DIR)/detail_place.def IMAGE=$(IMAGE) $(OPENROAD) $(FLOW_LIB)/image.tcl

ROUTED_IMAGE ?= doc/$(DESIGN)_routed.png
image_routed:
	QT_QPA_PLATFORM=offscreen IN_DEF=$(BUILD_DIR)/final.def IMAGE=$(ROUTED_IMAGE) $(OPENROAD) $(FLOW_LIB)/image_routed.tcl

# The README's picture: outline, macros, keep-out and the pins coloured by interface
LAYOUT_PICTURE ?= doc/$(DESIGN)_layout_small.png
layout_picture:
	python3 scripts/layout_picture.py --def $(BUILD_DIR)/final.def --lef $(MACRO_LEFS) --core-margin $(CORE_MARGIN) \
	  --out $(LAYOUT_PICTURE)

# Landing checks: sources with coverage, the flow through placement with its checks, equivalence, the placed
# layout's constraints and taps, the floorplan, and our own bench and property checks. Every step runs,
# and the last line counts them.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_JOBS = $(THREADS)
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
CI_STEPS = sources place equiv early floorplan scan reset lines walker gates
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
	$(SIGNOFF) --only lock,design,bench,mutants,coverage
ci_place: place
ci_equiv: equiv
ci_early: place
	$(SIGNOFF) --early $(BUILD_DIR)/detail_place.def
ci_floorplan: check
ci_scan: place
	$(MAKE) --no-print-directory scan-shift
ci_reset: reset-xcheck
ci_lines: line-reads
ci_walker: walker_props
ci_gates: gate_bench_eco

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(SYNTH_NETLIST) \
	  $(FINAL_GDS) $(VIEW_DIR)

# Scan shift through every chain of the placed netlist, against the chain report. It reads the
# database as it stands and does not rerun the flow. SCAN_NETLIST can point it at another netlist.
SCAN_DB ?= $(BUILD_DIR)/detail_place.odb
SCAN_DIR = $(BUILD_DIR)/scan_shift
SCAN_NETLIST ?= $(SCAN_DIR)/placed.v
# The chains are stitched again by clock leaf after the tree, so the final netlist has its own order.
SCAN_CHAINS ?= $(REPORT_DIR)/scan_chains.txt

# The kit's dff.v repeats flops that its sequential models already hold.
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS = $(foreach macro,$(MACROS),tb/models/$(macro).v)

$(SCAN_DIR)/placed.v: $(SCAN_DB)
$(SCAN_DIR)/final.v: $(BUILD_DIR)/final.odb
$(SCAN_DIR)/placed.v $(SCAN_DIR)/final.v: scripts/scan_netlist.tcl
	@mkdir -p $(SCAN_DIR) $(LOG_DIR)
	@IN_DB=$(filter %.odb,$^) NETLIST=$@ $(PNR) scripts/scan_netlist.tcl > $(LOG_DIR)/scan_netlist.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/scan_netlist.log; exit 1; }

.PHONY: scan-shift reset-xcheck line-reads
scan-shift: $(SCAN_NETLIST)
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --bench tb/scan/scan_shift_tb.sv --work $(SCAN_DIR)

# Four-state reset run of the RTL with every input idle. RESET_RTL can swap in other sources.
RESET_RTL ?= $(RTL_FILES)
reset-xcheck:
	@python3 scripts/reset_xcheck.py --sources $(RESET_RTL) $(wildcard tb/models/*.v) \
	  --bench tb/scan/reset_xcheck_tb.sv --work $(BUILD_DIR)/reset_xcheck

# Properties of the tree walker alone, with the tree banks' read data free: the proof must
# pass, and each control property must fail, so that a setup that passes everything is caught.
WALKER_PROPS_DIR = $(BUILD_DIR)/walker_props
WALKER_PROPS_CONTROLS = lane6 carried
.PHONY: walker_props
walker_props:
	@mkdir -p $(WALKER_PROPS_DIR)
	@result=$$($(call FORMAL_TASK,$(WALKER_PROPS_DIR),$(WALKER_PROPS_JOB),prove)); \
	 echo "walker_props: prove $$result (must be proved)"; test "$$result" = proved
	@for task in $(WALKER_PROPS_CONTROLS); do \
	   result=$$($(call FORMAL_TASK,$(WALKER_PROPS_DIR),$(WALKER_PROPS_JOB),$$task)); \
	   echo "walker_props: control $$task $$result (must fail)"; test "$$result" = failed; \
	 done

# Every bench run with a check bound into the delay line's register files: a read must take a
# word that was written and not read since. The sign-off's bench may not reach inside the design,
# so this check runs here on its own. LINE_READS_RTL can swap in other sources.
LINE_READS_RTL ?= $(RTL_FILES)
line-reads:
	@python3 scripts/line_reads.py --sources $(LINE_READS_RTL) $(wildcard tb/models/*.v) \
	  --check tb/cuc_line_check.sv --work $(BUILD_DIR)/line_reads

# Feed points for the drop analysis, from the power grid
SOURCES_TOML = signoff/$(DESIGN)_power.toml
power_sources: $(pdn_STAMP)
	IN_DB=$(BUILD_DIR)/pdn.odb SOURCE_PITCH=40 SOURCE_START=21 SOURCE_LAYER=M8 SOURCES_TOML=$(SOURCES_TOML) \
	  $(PNR) scripts/power_sources.tcl
.PHONY: power_sources

# Where the workload power and the routed cells go, by class, unit and clock, on the final layout
# and the sign-off's power run of it. The settings file holds the macro power that the sign-off adds.
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)
SIGNOFF_LIMITS ?= signoff/$(DESIGN).limits.toml
CELL_SPLIT_UNITS = u_checker u_builder
cell_report:
	@for input in $(BUILD_DIR)/final.odb $(SIGNOFF_REPORT)/power/instances.tsv $(SIGNOFF_REPORT)/activity/activity.tcl \
	   $(SIGNOFF_LIMITS); do \
	   test -s $$input || { echo "cell_report: $$input is missing or empty"; exit 1; }; \
	 done
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/cell_classes.tsv $(REPORT_DIR)/power_split.txt
	@IN_DB=$(BUILD_DIR)/final.odb CELL_TSV=$(REPORT_DIR)/cell_classes.tsv CELL_SPLIT_UNITS="$(CELL_SPLIT_UNITS)" \
	  $(PNR) scripts/cell_classes.tcl > $(REPORT_DIR)/cell_classes.log 2>&1 \
	  || { tail -5 $(REPORT_DIR)/cell_classes.log; exit 1; }
	@grep -q '^cell_classes: [0-9]* instances' $(REPORT_DIR)/cell_classes.log \
	  || { echo "cell_report: the classes did not finish, see $(REPORT_DIR)/cell_classes.log"; exit 1; }
	@python3 scripts/power_split.py --cells $(REPORT_DIR)/cell_classes.tsv --power $(SIGNOFF_REPORT)/power/instances.tsv \
	  --activity $(SIGNOFF_REPORT)/activity/activity.tcl --macro-power $(SIGNOFF_LIMITS) --output $(REPORT_DIR)/power_split.txt
	@echo "cell_report: $(REPORT_DIR)/cell_classes.tsv, $(REPORT_DIR)/power_split.txt"
.PHONY: cell_report

# Clock tree leaves of a DEF by their root (a clock gate or the clock port) and size, with the median
# span of their sinks, from the tree's database unless CLOCK_LEAVES_DEF names another
CLOCK_LEAVES_DEF ?= $(BUILD_DIR)/cts.def
clock_leaves:
	@python3 scripts/clock_leaves.py --def $(CLOCK_LEAVES_DEF)
.PHONY: clock_leaves

# Share of cycles in which each macro group's enables are asserted, the share in which its clock
# pins see an edge, and the clock-pin power at TT from the memories' Liberty: all of it, and the
# part spent in cycles whose enable is low, which a gate takes out. It reads a sign-off power run.
macro_clocks:
	@python3 scripts/macro_clocks.py --activity $(SIGNOFF_REPORT)/activity/activity.tcl \
	  --power $(SIGNOFF_REPORT)/power/instances.tsv --liberty $(MACRO_LIB_FILES) --period-ns 1.01725 \
	  --group "descriptor banks" "$(DESCRIPTOR_BANKS)" --group "tree banks" "$(TREE_BANKS)" \
	  --group bitmaps "$(BITMAPS)" --group "delay line" "$(DELAY_LINE)" \
	  --enable clk ce_in --enable wclk wen_in --enable rclk ren_in
.PHONY: macro_clocks

# Workload power of any stage's database on placement parasitics, for comparing layouts before
# sign-off. It reads the activity of an earlier sign-off power run, whose stated macro power it
# leaves out.
POWER_DB ?= $(BUILD_DIR)/final.odb
ACTIVITY ?= $(SIGNOFF_REPORT)/activity/activity.tcl
power_estimate:
	@test -s $(POWER_DB) && test -s $(ACTIVITY) || { echo "power_estimate: $(POWER_DB) or $(ACTIVITY) is missing"; exit 1; }
	@IN_DB=$(POWER_DB) ACTIVITY=$(ACTIVITY) TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	  $(PNR) scripts/power_estimate.tcl > $(REPORT_DIR)/power_estimate.log 2>&1 \
	  || { tail -5 $(REPORT_DIR)/power_estimate.log; exit 1; }
	@grep -A9 '^Group' $(REPORT_DIR)/power_estimate.log || { echo "power_estimate: no power report"; exit 1; }
.PHONY: power_estimate

# Revision B, the late change: the patches in eco/ applied to a copy of rtl/, model/ and tb/ under
# build/cuc_eco/src, so that the frozen sources and their database stay as they are. The copy is
# made again on every call.
ECO_DIR = build/$(DESIGN)_eco
ECO_TREES = rtl model tb
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco_sources eco_edit eco_patches
eco_sources:
	@rm -rf $(ECO_DIR)/src
	@mkdir -p $(ECO_DIR)/src
	@cp -r $(ECO_TREES) $(ECO_DIR)/src/
	@for patch in $(ECO_PATCHES); do \
	   patch -s -p1 --batch --no-backup-if-mismatch -d $(ECO_DIR)/src < $$patch || { echo "eco_sources: $$patch does not apply"; exit 1; }; \
	 done
	@echo "eco_sources: $(ECO_DIR)/src, $(words $(ECO_PATCHES)) patches"

# An editable copy of revision B, and the patches written back from it, one for each tree
eco_edit: eco_sources
	@test ! -e $(ECO_DIR)/edit || { echo "eco_edit: $(ECO_DIR)/edit exists, make eco_patches or remove it"; exit 1; }
	@cp -r $(ECO_DIR)/src $(ECO_DIR)/edit
	@echo "eco_edit: edit $(ECO_DIR)/edit, then make eco_patches"

eco_patches:
	@test -d $(ECO_DIR)/edit || { echo "eco_patches: no $(ECO_DIR)/edit, make eco_edit first"; exit 1; }
	@rm -rf $(ECO_DIR)/base
	@mkdir -p $(ECO_DIR)/base eco
	@cp -r $(ECO_TREES) $(ECO_DIR)/base/
	@for tree in $(ECO_TREES); do \
	   (cd $(ECO_DIR) && diff -ruN base/$$tree edit/$$tree || test $$? -eq 1) \
	     | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' > eco/$$tree.patch; \
	   if [ -s eco/$$tree.patch ]; then echo "eco_patches: eco/$$tree.patch"; else rm eco/$$tree.patch; fi; \
	 done

# Cycle comparison of revision A, the frozen RTL, with revision B over every bench run, four runs side
# by side: first with the beam override bit clear, then with it set, where each difference must come
# from a PRB that B's model lists as kept. compare_fault runs the same against a copy of B with one
# output bit inverted once, and must fail. COMPARE_REVISED=. compares A with itself.
# compare_lag_fault gives the lag check of random +seed=2 (late change's specification, Credits of kept PRBs) four
# bad inputs in the lagging part: one east write of A dropped, one altered, sm_data bit 0 inverted in
# one cycle without a write, and one kept PRB that B writes there taken off B's kept list. It passes
# only if the lag check rejects each.
COMPARE_SIMULATOR ?= sim
COMPARE_REVISED ?= $(ECO_DIR)/src
COMPARE_DIR = build/compare_$(COMPARE_SIMULATOR)
COMPARE_BASE = python3 scripts/compare_revisions.py --jobs $(THREADS) --simulator $(COMPARE_SIMULATOR)
COMPARE = $(COMPARE_BASE) --reference . --revised $(COMPARE_REVISED) --override
.PHONY: compare compare_fault compare_lag_fault
compare: eco_sources
	$(COMPARE) --work $(COMPARE_DIR)
compare_fault: eco_sources
	$(COMPARE) --work $(COMPARE_DIR)_fault --fault
compare_lag_fault: eco_sources
	$(COMPARE) --work $(COMPARE_DIR)_lag_drop --runs test=random,seed=2 --lag-fault drop
	$(COMPARE) --work $(COMPARE_DIR)_lag_alter --runs test=random,seed=2 --lag-fault alter
	$(COMPARE) --work $(COMPARE_DIR)_lag_idle --runs test=random,seed=2 --lag-fault idle
	$(COMPARE) --work $(COMPARE_DIR)_lag_unlisted --runs test=random,seed=2 --lag-fault unlisted

# Cycle comparison of the frozen RTL of commit 5e987ef, read from this clone's history, with the
# RTL of this checkout (the frozen RTL with the memory clock gates and the mends of the cutoff's
# invalidation, the late rule at eight slots and the numerology taken at the header) over every bench
# run. Both sides use this checkout's testbench, model and cell models, and every output must match
# in every cycle. The directed cases of those three mends, which end the ranks run, are left out
# (+no_faults), since they are where the two must differ. compare_frozen_fault runs the same with one
# output bit of this checkout's RTL inverted once, and must fail.
FROZEN_COMMIT = 5e987ef
FROZEN_DIR = build/frozen_rtl
.PHONY: frozen_sources compare_frozen compare_frozen_fault
frozen_sources:
	@git cat-file -e $(FROZEN_COMMIT)^{commit} 2>/dev/null \
	  || { echo "frozen_sources: commit $(FROZEN_COMMIT) is not in this clone's history"; exit 1; }
	@rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)
	@git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_DIR)
	@cp -r model tb $(FROZEN_DIR)/
	@echo "frozen_sources: $(FROZEN_DIR), rtl/ of $(FROZEN_COMMIT)"
compare_frozen: frozen_sources
	$(COMPARE_BASE) --reference $(FROZEN_DIR) --revised . --work build/compare_frozen --plusargs +no_faults
compare_frozen_fault: frozen_sources
	$(COMPARE_BASE) --reference $(FROZEN_DIR) --revised . --work build/compare_frozen_fault --plusargs +no_faults --fault \
	  && { echo "compare_frozen_fault: the inverted bit was not found"; exit 1; } \
	  || echo "compare_frozen_fault: the inverted bit was found, as it must be"

include $(BLOCK_DIR)/eco.mk
