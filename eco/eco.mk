# Functional ECO of release 1.2 on the routed release 1.0 column

ECO_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT := $(abspath $(ECO_DIR)/..)

ECO_BUILD ?= $(ECO_ROOT)/build/zeb_column_eco
ECO_SOURCE = $(ECO_BUILD)/source
# Patches in the order they apply: the run status beat, then the FIFO pointer clear on overlapping resets
ECO_PATCHES := $(addprefix $(ECO_DIR)/,run_status.patch reset_clear.patch)
ECO_RESULTS = $(ECO_BUILD)/results/asap7/zeb_column/base
ECO_REPORTS = $(ECO_BUILD)/reports/asap7/zeb_column/base
ECO_NETLIST = $(ECO_BUILD)/synth/zeb_column.v
ECO_DESIGN = $(ECO_BUILD)/zeb_column.json
ECO_PLAN_DIR = $(ECO_BUILD)/plan
ECO_THREADS ?= $(PNR_THREADS)

# Start layout: the routed release 1.0 column
ECO_START_RESULTS = $(COLUMN_RESULTS)
ECO_START_REPORTS = $(COLUMN_BUILD)/reports/asap7/zeb_column/base

# Cell functions and views for the netlist comparison
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
  $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_[0-9]*.lib*)))
ECO_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_*.lef) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_*.lef) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_*.lef) \
  $(COLUMN_ROOT)/build/zeb_tile/views/zeb_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

eco_flow = $(call pnr_flow,$(COLUMN_CONFIG),$(ECO_RESULTS),$(1),COLUMN_BUILD=$(ECO_BUILD) \
  SYNTH_NETLIST_FILES=$(ECO_NETLIST) SDC_FILE=$(abspath $(COLUMN_SDC)) NUM_CORES=$(ECO_THREADS) $(PNR_COLUMN_HOOKS))

.PHONY: eco-source eco-synth eco-plan eco-layout eco-design eco

eco: eco-layout eco-design eco-frozen-check

# Release 1.2 sources: a copy of the frozen tree with the patches applied
# The checkout's rtl/ and tb/ stay at release 1.0, so that make rebuilds the start layout.
eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(call content,$(ECO_PATCHES) $(COLUMN_RTL) $(BENCH_FILES) $(ECO_ROOT)/Makefile \
    $(ECO_ROOT)/designs/zeb_column.json $(ECO_ROOT)/flow/bench_width.mk $(ECO_ROOT)/tb/zeb_tile_width.sv)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cd $(ECO_ROOT) && git ls-files -z | tar --null -T - -cf - | tar xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --batch < $$patch || exit 1; done
	@touch $@
	@echo "eco: release 1.2 sources in $(ECO_SOURCE)"

# Design description of release 1.2 for sign-off, its files in the patched copy
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SOURCE)/.patched
	@prefix=$$(realpath -s --relative-to=$(ECO_ROOT) $(ECO_SOURCE))/; \
	filter='.files |= map($$prefix + .) | .bench.files |= map($$prefix + .) | .spec = $$prefix + .spec'; \
	filter="$$filter | .model = \$$prefix + .model"; \
	jq --arg prefix "$$prefix" "$$filter" $(ECO_SOURCE)/designs/zeb_column.json > $@.new
	@mv $@.new $@
	@echo "eco: $@ names the sources of release 1.2"

# Synthesis of release 1.2 with the column's settings
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE)/.patched $(COLUMN_TILE_LIB) $(call content,$(COLUMN_SDC) $(TOOLS_DIR)/synth.tcl)
	@mkdir -p $(@D)
	@echo "synthesis: release 1.2 zeb_column into $(@D)"
	@cd $(ECO_SOURCE) && $(SYNTH_CMD) -top zeb_column -filelist rtl/zeb_column.f -sdc $(abspath $(COLUMN_SDC)) \
	  -out $(@D) -threads $(SYNTH_THREADS) -lib $(COLUMN_TILE_LIB) -lib $(COLUMN_SRAM_LIB) \
	  -blackbox zeb_tile > $(@D)/synth.log 2>&1 \
	  || { tail -n 40 $(@D)/synth.log; echo "synthesis: release 1.2 failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

# Patch plan: the new netlist against the routed start, register by register
eco-plan: $(ECO_PLAN_DIR)/eco.plan

$(ECO_PLAN_DIR)/start.dump: $(ECO_START_RESULTS)/6_final.gds $(call content,$(ECO_DIR)/dump_netlist.tcl)
	@mkdir -p $(@D)
	DUMP_INPUT=$(ECO_START_RESULTS)/6_final.odb DUMP_OUTPUT=$@ $(PNR_CMD) $(ECO_DIR)/dump_netlist.tcl > $(@D)/start_dump.log 2>&1 \
	  || { tail -n 20 $(@D)/start_dump.log; exit 1; }

$(ECO_PLAN_DIR)/new.dump: $(ECO_NETLIST) $(COLUMN_TILE_VIEWS) $(call content,$(ECO_DIR)/dump_netlist.tcl)
	@mkdir -p $(@D)
	DUMP_INPUT=$< DUMP_LEFS="$(ECO_LEFS)" DUMP_TOP=zeb_column DUMP_OUTPUT=$@ $(PNR_CMD) $(ECO_DIR)/dump_netlist.tcl \
	  > $(@D)/new_dump.log 2>&1 || { tail -n 20 $(@D)/new_dump.log; exit 1; }

$(ECO_PLAN_DIR)/eco.plan: $(ECO_PLAN_DIR)/start.dump $(ECO_PLAN_DIR)/new.dump $(call content,$(ECO_DIR)/netlist_diff.py)
	python3 $(ECO_DIR)/netlist_diff.py $(ECO_PLAN_DIR)/start.dump $(ECO_PLAN_DIR)/new.dump \
	  --liberty $(ECO_LIBERTY) --plan $@.new --report $(ECO_PLAN_DIR)/eco_plan.rpt
	@mv $@.new $@
	@head -n 5 $(ECO_PLAN_DIR)/eco_plan.rpt

# Patch the routed start, then fill, report and stream out
eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_BUILD)/sram/fakeram_256x128.lib: $(COLUMN_SRAM_LAYOUT_LIB)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PLAN_DIR)/eco.plan $(ECO_START_RESULTS)/6_final.gds $(ECO_BUILD)/sram/fakeram_256x128.lib \
    $(COLUMN_TILE_VIEWS) $(call content,$(ECO_DIR)/eco_apply.tcl $(PNR_ECO_REPAIR) $(COLUMN_CONFIG) $(COLUMN_SCRIPTS)/geometry.tcl \
    $(COLUMN_SCRIPTS)/fastroute.tcl $(COLUMN_SDC))
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(COLUMN_SDC) $(ECO_RESULTS)/1_2_yosys.sdc
	ECO_START_DB=$(ECO_START_RESULTS)/6_final.odb ECO_START_SDC=$(ECO_START_RESULTS)/6_final.sdc \
	  ECO_PLAN=$(ECO_PLAN_DIR)/eco.plan ECO_START_CHAINS=$(ECO_START_REPORTS)/scan_chains.rpt \
	  ECO_GEOMETRY=$(COLUMN_SCRIPTS)/geometry.tcl ECO_REPAIR_TCL=$(PNR_ECO_REPAIR) \
	  $(call eco_flow,run RUN_SCRIPT=$(ECO_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(call content,$(COLUMN_SCRIPTS)/final_rc.tcl)
	$(call eco_flow,do-6_report)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call eco_flow,do-gds)

# Flow gate and equivalence of the patched column, as for a routed level
# The equivalence check runs in the patched copy, whose file list names the release 1.2 RTL.
.PHONY: eco-check-flow eco-equiv

eco-check-flow: $(ECO_RESULTS)/6_final.gds
	$(call check_flow,zeb_column,$(ECO_BUILD))

eco-equiv: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) equiv-column BUILD=$(ECO_BUILD)/work EQUIV_DIR=$(ECO_BUILD)/equiv \
	  EQUIV_COLUMN_NETLIST=$(ECO_RESULTS)/6_final.v COLUMN_TILE_LIB=$(COLUMN_TILE_LIB) \
	  CONTENT_STAMPS=$(ECO_BUILD)/work/stamps

# Start cells that the patch removes, for the frozen check of the sign-off
# make eco-frozen writes the committed list from the patch stage's report, and each patch run
# fails if the two differ.
ECO_FROZEN_LIST = $(ECO_ROOT)/signoff/zeb_column.frozen.toml
eco_frozen_write = { echo "\# Start cells that the release 1.2 patch removes: dead gates of the changed cones"; \
  echo "\# Written by make eco-frozen from the patch stage's list of removed cells"; \
  echo "[frozen]"; echo "except = ["; sed 's/.*/  "&",/' $(ECO_REPORTS)/removed_cells.txt; echo "]"; }

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_RESULTS)/6_1_fill.odb
	@$(eco_frozen_write) > $(ECO_FROZEN_LIST)
	@echo "eco: $$(wc -l < $(ECO_REPORTS)/removed_cells.txt) removed cells in $(ECO_FROZEN_LIST)"

eco-frozen-check: $(ECO_RESULTS)/6_1_fill.odb
	@$(eco_frozen_write) | cmp -s - $(ECO_FROZEN_LIST) \
	  || { echo "eco: the removed cells differ from $(ECO_FROZEN_LIST); run make eco-frozen"; exit 1; }
	@echo "eco: removed cells as listed in $(ECO_FROZEN_LIST)"

# Bench checks of release 1.2, run in the patched copy
# Both simulators, the release 1.0 comparison, the exact run cycle check with the decoder probe, the
# proof of the decoder's counters, the sweep of overlapping resets and the bench with every tile at
# W = 8. The comparison takes release 1.0 from this checkout's history.
ECO_BENCH_TARGETS ?= bench-verilator bench bench-compat bench-run-cycles decoder-counters bench-reset-overlap \
  bench-tile-width

.PHONY: eco-bench

eco-bench: $(ECO_SOURCE)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) $(ECO_BENCH_TARGETS) BUILD=$(ECO_BUILD)/work \
	  CONTENT_STAMPS=$(ECO_BUILD)/work/stamps COMPAT_GIT=$(ECO_ROOT)
