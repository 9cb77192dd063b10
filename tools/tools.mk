# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

SYNTH = $(SYNTH_TOOL) --run-record $(LOG_DIR)/synth.record.json tools/synth.tcl
PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
SIM = $(SIM_TOOL) sim
EQUIV = $(EQUIV_TOOL)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
