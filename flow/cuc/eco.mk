# Revision B: the late change as an ECO on revision A's routed database

ECO_SOURCES = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_DIR)/synth.v
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs
# copied gates drive at most this many loads; more get a buffer for each group of nearby loads
ECO_MAX_FANOUT = 12
export ECO_MAX_FANOUT

# setup margin of the change's own repair, over the flow's estimate of its wires
ECO_SETUP_MARGIN = 20
export ECO_SETUP_MARGIN

ECO_INPUTS = $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/eco.mk scripts/eco_patch.py $(FLOW_LIB)/clock_tree.tcl \
    $(sort $(wildcard eco/*.patch)) tools/synth.tcl
# The AHB read data pass address decodes that the patch's values seldom meet, so a patch point
# further back was right on every value drawn and wrong on a read of STREAM_CFG[28] while the
# override bit is set (release 1.4). They take their whole new input. A net is matched once each of
# its values was seen four times, since the patch's check on drawn densities bars chance matches,
# and with eight the copy took 381 gates, too many for the change's budget of 400 cells.
ECO_PATCH_ARGS = --at-endpoint 'u_regs/ahb_hrdata*' --least-sampled 4
eco_KEY := $(call content_key,$(final_KEY) $(LAYOUT_VALUES) $(HOLD_BUFFERS) $(HOLD_SLACK_MARGIN) $(ECO_PATCH_ARGS),$(ECO_INPUTS))
eco_STAMP := $(ECO_DIR)/stamps/final.$(eco_KEY)

# The changed RTL is synthesized with the same script and settings as revision A.
.PHONY: eco_synth eco gds_eco views_eco
eco_synth: eco_sources
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$$(echo $(ECO_SOURCES)/rtl/*.v)"

# Revision A's netlist as routed, the patch from the two netlists, and the ECO round itself
eco: $(eco_STAMP)
$(eco_STAMP): $(final_STAMP) $(views_STAMP) | eco_synth
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS) $(ECO_DIR)/stamps
	@rm -f $(ECO_DIR)/stamps/final.* $(ECO_DIR)/final.gds
	@echo "eco: $(ECO_DIR)/final.odb"
	@start=$$(date +%s); \
	 IN_DB=$(BUILD_DIR)/final.odb NETLIST=$(ECO_DIR)/routed.v $(PNR) scripts/scan_netlist.tcl > $(ECO_LOGS)/eco_netlist.log 2>&1 \
	   || { tail -20 $(ECO_LOGS)/eco_netlist.log; exit 1; }; \
	 python3 scripts/eco_patch.py --routed $(ECO_DIR)/routed.v --changed $(ECO_SYNTH) --liberty $(LAYOUT_LIB_FILES) \
	   --constant $(EQUIV_CONSTANTS) --ignore-ports '$(SCAN_OUT)*' \
	   --tcl $(ECO_DIR)/eco_patch.tcl --report $(ECO_REPORTS)/eco_patch.txt $(ECO_PATCH_ARGS) > $(ECO_LOGS)/eco_patch.log 2>&1 \
	   || { tail -20 $(ECO_LOGS)/eco_patch.log; exit 1; }; \
	 IN_DB=$(BUILD_DIR)/final.odb OUT_DB=$(ECO_DIR)/final ECO_PATCH=$(ECO_DIR)/eco_patch.tcl A_SPEF_DIR=$(VIEW_DIR) \
	   A_CHAINS=$(REPORT_DIR)/scan_chains_ordered.txt REPORT_DIR=$(ECO_REPORTS) \
	   $(PNR) $(BLOCK_DIR)/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }; \
	 echo "eco $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt
	@cat $(ECO_REPORTS)/eco_summary.txt
	@touch $@

# Equivalence of revision B's routed netlist with the changed RTL
equiv_eco: $(eco_STAMP)
	@$(MAKE) --no-print-directory equiv_netlist BUILD_DIR=$(ECO_DIR) EQUIV_DB=$(ECO_DIR)/final.odb \
	  RTL_FILES="$$(echo $(ECO_SOURCES)/rtl/*.v)"
.PHONY: equiv_eco

# GDS, views and sign-off of revision B, by the same rules as revision A's
# The sub-make gets no final stamp, since revision B's layout is not made by the stages, which would
# otherwise be run for it from synthesis on. The ECO removes B's GDS whenever it runs again.
ECO_REVISION = BUILD_DIR=$(ECO_DIR) final_STAMP= final_KEY=$(eco_KEY)
gds_eco views_eco: eco
	@$(MAKE) --no-print-directory $(patsubst %_eco,%,$@) $(ECO_REVISION)
signoff_eco: gds_eco views_eco
	@$(MAKE) --no-print-directory signoff_revision $(ECO_REVISION) SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml \
	  RESET_RTL="$$(echo $(ECO_SOURCES)/rtl/*.v)"
.PHONY: signoff_eco

# Every bench run of revision B on its synthesized netlist in our own simulator, in a minute, so that
# each landing runs the change at gate level; the sign-off's own gate-level runs come only with make
# signoff. GATE_NETLIST can point it at another netlist.
GATE_NETLIST ?= $(ECO_SYNTH)
gate_bench_eco: eco_synth
	@python3 scripts/gate_bench.py --design designs/$(DESIGN)_eco.json --netlist $(GATE_NETLIST) \
	  --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --extra $(ECO_SOURCES)/tb/cuc_trace.sv \
	  --jobs $(THREADS) --work $(ECO_DIR)/gate_bench
.PHONY: gate_bench_eco

# Picture of revision B's cells with the change's own marked
image_eco:
	python3 scripts/eco_picture.py --def $(ECO_DIR)/final.def --lef $(MACRO_LEFS) --out doc/$(DESIGN)_eco_cells.svg \
	  --mark 'eco_*' 'u_regs/beam_override*' 'u_override_sync/*' --title 'revision B: cells of the late change'
.PHONY: image_eco

# The active window's region and its own paths on the sign-off's extracted wires, slow corner for
# setup and fast for hold, each in a session of its own
LOOP_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
loop_report:
	@for check in setup:slow:SS hold:fast:FF; do \
	   kind=$${check%%:*}; rest=$${check#*:}; corner=$${rest%%:*}; spef=$${rest#*:}; \
	   if [ $$corner = slow ]; then libs="$(LAYOUT_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	   IN_DB=$(BUILD_DIR)/final.odb LOOP_LIB_FILES="$$libs" LOOP_SPEF=$(LOOP_SPEF_DIR)/$$spef.spef \
	     LOOP_CELLS='u_checker/u_window/*' LOOP_CHECK=$$kind LOOP_REPORT=$(REPORT_DIR)/loop_$$kind.txt \
	     $(PNR) scripts/loop_region.tcl > $(LOG_DIR)/loop_$$kind.log 2>&1 || { tail -5 $(LOG_DIR)/loop_$$kind.log; exit 1; }; \
	   cat $(REPORT_DIR)/loop_$$kind.txt; \
	 done
.PHONY: loop_report
