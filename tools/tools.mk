# Tool commands

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Place and route, also as the stock flow's OPENROAD_EXE
PNR_EXE ?= $(shell command -v laypnr)
PNR_THREADS ?= 8
PNR_CMD = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Simulation
SIM_EXE ?= poppy
SIM_CMD = $(SIM_EXE) sim
SIM_VERILATE_CMD = $(SIM_EXE) verilate

# Equivalence
EQUIV_EXE ?= eqcheck
EQUIV_CMD = $(EQUIV_EXE)
EQUIV_REF_CMD = $(SYNTH_EXE) ref

# Synthesize one level
# $(call synth_level,TOP,FILE_LIST,SDC,OUT_DIR,EXTRA_LIBS,STAGES) writes OUT_DIR/TOP.v with
# cells.rpt, area.rpt, summary.rpt and timing.rpt beside it. STAGES=1 adds the stages folder
# for the equivalence check.
define synth_level
	@mkdir -p $(4)
	@echo "synthesis: $(1) from $(2) into $(4)"
	@$(SYNTH_CMD) -top $(1) -filelist $(2) -sdc $(3) -out $(4) -threads $(SYNTH_THREADS) \
	  $(foreach lib,$(5),-lib $(lib)) -stages $(if $(6),$(6),0) > $(4)/synth.log 2>&1 \
	  || { tail -n 40 $(4)/synth.log; echo "synthesis: $(1) failed, see $(4)/synth.log"; exit 1; }
	@grep -h "FLOW-04[012]\|Warning\|Error" $(4)/synth.log || true
	@cat $(4)/summary.rpt
endef

# Scripts of the place-and-route tool's own commands for the column
# The column's stage scripts source them through these variables.
PNR_COLUMN_SETTINGS = $(TOOLS_DIR)/pnr_settings.tcl
PNR_COLUMN_ROUTED_REPAIR = $(TOOLS_DIR)/routed_repair.tcl
PNR_COLUMN_CTS = $(TOOLS_DIR)/cts_settings.tcl
PNR_COLUMN_HOOKS = TOOL_SETTINGS_TCL=$(PNR_COLUMN_SETTINGS) ROUTED_REPAIR_TCL=$(PNR_COLUMN_ROUTED_REPAIR) \
  TOOL_CTS_TCL=$(PNR_COLUMN_CTS)

# Timing repair of the ECO patch, which eco/eco_apply.tcl sources
PNR_ECO_REPAIR = $(TOOLS_DIR)/eco_repair.tcl

# Run targets of the stock flow with the place-and-route tool
# $(call pnr_flow,CONFIG,RESULTS_DIR,TARGETS,VARIABLES) takes the netlist and SDC that
# RESULTS_DIR already holds as 1_2_yosys.v and 1_2_yosys.sdc, so the flow never synthesizes.
# The step targets skip the stock flow's own ordering, so they run one at a time (-j 1) even
# under a parallel make.
pnr_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) $(4) \
  -o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc $(3)

# Run one simulation
# $(call sim_run,FILE_LIST,TOPS,PLUSARGS) compiles and runs in four states; exit 1 on $error.
# TOPS are elaborated together, so a second top may set parameters below the first by defparam.
sim_run = $(SIM_CMD) -f $(1) $(addprefix --top ,$(2)) --seed 1 $(3)

# Equivalence of drain mutants
include $(TOOLS_DIR)/mutant_equiv.mk
