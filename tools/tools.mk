# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

SYNTH_STAGES = $(BUILD_DIR)/synth_stages
SYNTH = $(SYNTH_TOOL) --run-record $(LOG_DIR)/synth.record.json tools/synth.tcl
PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
SIM = $(SIM_TOOL) sim

# equivalence: a reference written from the RTL, and a job from tools/equiv.yaml
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(LIB_FILES)) --threads $(THREADS) \
    --remove-port $(SCAN_OUT) --findings
EQUIV_JOB = sed -e 's/@TOP@/$(DESIGN_TOP)/' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LAYOUT_LIB_FILES),'$(lib)'))|" \
    -e 's/@CLOCKS@/$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))/' \
    -e 's/@CONSTANTS@/$(subst @, ,$(subst $(space),$(comma) ,$(subst :,:@,$(EQUIV_CONSTANTS))))/' \
    -e 's/@THREADS@/$(THREADS)/' -e 's/@WALL@/$(EQUIV_WALL_SECONDS)/' tools/equiv.yaml
EQUIV_WALL_SECONDS = 1200
EQUIV = $(EQUIV_TOOL) --config

export SYNTH_STAGES

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
