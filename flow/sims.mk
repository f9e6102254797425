# Netlist simulations, flat timing and clock skew

SIMS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SIMS_ROOT := $(abspath $(SIMS_DIR)/..)

include $(TOOLS_DIR)/sim.mk

.PHONY: scan-sim-tile scan-sim-column reset-xcheck flat-timing clock-skew test-sims

SIMS_BUILD ?= $(SIMS_ROOT)/build/sims
SIMS_TILE_BUILD ?= $(or $(TILE_BUILD),$(SIMS_ROOT)/build/zeb_tile)
SIMS_COLUMN_BUILD ?= $(or $(COLUMN_FINAL_BUILD),$(SIMS_ROOT)/build/zeb_column_eco)
SIMS_TILE_RESULTS = $(SIMS_TILE_BUILD)/results/asap7/zeb_tile/base
SIMS_COLUMN_RESULTS = $(SIMS_COLUMN_BUILD)/results/asap7/zeb_column/base
SIMS_CELL_MODELS ?= $(or $(CELL_MODELS),$(SIMS_ROOT)/build/cells/asap7_models.v)

# Scan shift through the chains of the final netlists
SCAN_TILE_NETLIST ?= $(SIMS_TILE_RESULTS)/6_final.v
SCAN_TILE_CHAINS ?= $(SIMS_TILE_BUILD)/reports/asap7/zeb_tile/base/scan_chains_cts.rpt
SCAN_COLUMN_NETLIST ?= $(SIMS_COLUMN_RESULTS)/6_final.v
SCAN_COLUMN_CHAINS ?= $(SIMS_COLUMN_BUILD)/reports/asap7/zeb_column/base/scan_chains.rpt

scan_shift = SCAN_WORK=$(SIMS_BUILD)/scan_$(1) SCAN_MODELS=$(SIMS_CELL_MODELS) \
  SCAN_TILE_NETLIST=$(SCAN_TILE_NETLIST) SCAN_TILE_CHAINS=$(SCAN_TILE_CHAINS) \
  SCAN_COLUMN_NETLIST=$(SCAN_COLUMN_NETLIST) SCAN_COLUMN_CHAINS=$(SCAN_COLUMN_CHAINS) \
  SCAN_SIM="$(call sim_netlist,$(SIMS_BUILD)/scan_$(1)/files.f,scan_shift_tb)" \
  $(SIMS_ROOT)/scripts/scan_shift.sh $(1)

scan-sim-tile: $(SIMS_CELL_MODELS)
	@$(call scan_shift,tile)

scan-sim-column: $(SIMS_CELL_MODELS)
	@$(call scan_shift,column)

# Reset from an unknown state, on the RTL and on the synthesized netlists
RESET_RTL_ROOT ?= $(or $(COLUMN_FINAL_SOURCE),$(SIMS_ROOT))
RESET_RTL_LIST ?= $(RESET_RTL_ROOT)/rtl/zeb_column.f
RESET_NETLISTS ?= $(SIMS_TILE_BUILD)/synth/zeb_tile.v $(SIMS_COLUMN_BUILD)/synth/zeb_column.v
RESET_WORK ?= $(SIMS_BUILD)/reset_xcheck
RESET_MODELS = $(SIMS_ROOT)/tb/models/asap7_icg.sv $(SIMS_ROOT)/tb/models/fakeram_256x128.sv
reset_rtl = $(foreach file,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(RESET_RTL_LIST) | grep -v '^[+-]'), \
  $(if $(filter /%,$(file)),$(file),$(RESET_RTL_ROOT)/$(file)))

# Run the bench on one set of files
# $(call reset_run,NAME,SIMULATION,FILES) passes on the bench's own verdict and exit.
define reset_run
	@mkdir -p $(RESET_WORK)
	@for file in $(3); do test -r $$file || { echo "reset_xcheck: FAIL $(1): cannot read $$file"; echo "RESET XCHECK FAIL"; exit 1; }; done
	@printf '%s\n' $(3) $(SIMS_ROOT)/tb/reset_xcheck_tb.sv > $(RESET_WORK)/$(1).f
	@echo "reset_xcheck: $(1) from $(RESET_WORK)/$(1).f"
	@start=$$(date +%s); \
	  timeout 1800 $(call $(2),$(RESET_WORK)/$(1).f,reset_xcheck_tb) > $(RESET_WORK)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E '^(reset_xcheck:|ERROR)' $(RESET_WORK)/$(1).log; \
	  verdict=$$(grep -E '^RESET XCHECK (PASS|FAIL)$$' $(RESET_WORK)/$(1).log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "RESET XCHECK PASS" ]; then \
	    echo "reset_xcheck: FAIL $(1), exit $$status, '$${verdict:-no verdict}', see $(RESET_WORK)/$(1).log"; \
	    echo "RESET XCHECK FAIL"; \
	    exit 1; \
	  fi; \
	  echo "reset_xcheck: PASS $(1) in $$(($$(date +%s) - start)) s"
endef

reset-xcheck: $(SIMS_CELL_MODELS)
	$(call reset_run,rtl,sim_rtl,$(RESET_MODELS) $(reset_rtl))
	$(call reset_run,netlist,sim_netlist,$(SIMS_CELL_MODELS) $(SIMS_ROOT)/tb/models/fakeram_256x128.sv $(RESET_NETLISTS))
	@echo "RESET XCHECK PASS"

# Flat timing and clock tree of the routed column with every tile in place
FLAT_TILE_NETLIST ?= $(SIMS_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(SIMS_TILE_RESULTS)/6_final.spef
FLAT_COLUMN_NETLIST ?= $(SIMS_COLUMN_RESULTS)/6_final.v
FLAT_COLUMN_SPEF ?= $(SIMS_COLUMN_RESULTS)/6_final.spef
FLAT_SDC ?= $(SIMS_ROOT)/constraints/zeb_column.sdc
FLAT_WORK ?= $(SIMS_BUILD)/flat
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_cells = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_[0-9]*.lib*)))
FLAT_SS_LIBS ?= $(call flat_cells,SS) $(FLAT_LIB_DIR)/fakeram_256x128.lib
FLAT_FF_LIBS ?= $(call flat_cells,FF) $(FLAT_LIB_DIR)/fakeram_256x128.lib

# Corner and mode of each session
# Shift mode at the fast corner times the scan hops between tiles for hold.
FLAT_RUNS ?= ss:func ff:func ff:shift
FLAT_CHECKS ?= timing
CLOCK_SKEW_CORNERS ?= ss ff

# Clock tree limits over the clk_core sinks of tiles, column and SRAMs
FLAT_SKEW_LIMIT ?= 120
FLAT_INSERTION_LIMIT ?= 650

# Run one flat session
# $(call flat_session,CORNER,MODE,CHECKS,SCRIPT) loads the libraries of the corner.
flat_session = mkdir -p $(FLAT_WORK) && \
  case $(1) in ss) libraries="$(FLAT_SS_LIBS)" ;; ff) libraries="$(FLAT_FF_LIBS)" ;; *) libraries="" ;; esac && \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_CHECKS="$(3)" FLAT_LIBS="$$libraries" \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_COLUMN_NETLIST=$(FLAT_COLUMN_NETLIST) FLAT_COLUMN_SPEF=$(FLAT_COLUMN_SPEF) \
  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$(FLAT_WORK)/$(1)_$(2).rpt \
  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
  $(PNR_CMD) $(4) 2>&1 | tee $(FLAT_WORK)/$(1)_$(2)_$(notdir $(basename $(4))).log \
  | grep --line-buffered -E '^(flat_timing|clock_skew):|^(FLAT TIMING|CLOCK SKEW) ' ; \
  test $${PIPESTATUS[0]} -eq 0

flat-timing:
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  corner=$${run%%:*}; mode=$${run#*:}; \
	  echo "flat_timing: $$corner corner, $$mode mode"; \
	  $(call flat_session,$${corner},$${mode},$(FLAT_CHECKS),$(SIMS_ROOT)/scripts/flat_timing.tcl) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "FLAT TIMING FAIL ($$failed sessions)"; exit 1; fi; \
	echo "FLAT TIMING PASS"

clock-skew:
	@failed=0; \
	for corner in $(CLOCK_SKEW_CORNERS); do \
	  echo "clock_skew: $$corner corner"; \
	  $(call flat_session,$${corner},func,skew,$(SIMS_ROOT)/scripts/clock_skew.tcl) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "CLOCK SKEW FAIL ($$failed sessions)"; exit 1; fi; \
	echo "CLOCK SKEW PASS"

# Faulty inputs, each of which one of the checks above must fail
# SIMS_CASES picks groups of cases (scan, reset, timing), all of them when empty.
SIMS_CASES ?=

test-sims: $(SIMS_CELL_MODELS)
	SIMS_MAKE="$(MAKE) --no-print-directory -C $(SIMS_ROOT) -f $(abspath $(firstword $(MAKEFILE_LIST)))" \
	  SIMS_BUILD=$(SIMS_BUILD) SCAN_TILE_NETLIST=$(SCAN_TILE_NETLIST) SCAN_TILE_CHAINS=$(SCAN_TILE_CHAINS) \
	  SCAN_COLUMN_NETLIST=$(SCAN_COLUMN_NETLIST) SCAN_COLUMN_CHAINS=$(SCAN_COLUMN_CHAINS) \
	  FLAT_COLUMN_NETLIST=$(FLAT_COLUMN_NETLIST) FLAT_COLUMN_SPEF=$(FLAT_COLUMN_SPEF) \
	  $(SIMS_ROOT)/tests/cases/sims/run_cases.sh $(SIMS_CASES)
