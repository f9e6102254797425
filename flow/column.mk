# Column layout flow

COLUMN_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COLUMN_ROOT := $(abspath $(COLUMN_DIR)/..)

COLUMN_BUILD ?= $(COLUMN_ROOT)/build/zeb_column
COLUMN_SDC ?= $(COLUMN_ROOT)/constraints/zeb_column.sdc
COLUMN_CONFIG := $(COLUMN_DIR)/zeb_column/config.mk
COLUMN_SCRIPTS := $(COLUMN_DIR)/zeb_column
COLUMN_COMMON := $(COLUMN_DIR)/common
COLUMN_RESULTS = $(COLUMN_BUILD)/results/asap7/zeb_column/base
COLUMN_FILE_LIST ?= $(COLUMN_ROOT)/rtl/zeb_column.f
COLUMN_NETLIST ?= $(COLUMN_BUILD)/synth/zeb_column.v
COLUMN_RTL = $(addprefix $(COLUMN_ROOT)/,$(shell sed -e 's|//.*||' -e 's|#.*||' $(COLUMN_FILE_LIST) 2>/dev/null | grep -v '^[+-]'))
COLUMN_TILE_LIB ?= $(COLUMN_ROOT)/build/zeb_tile/views/zeb_tile_ss.lib
COLUMN_SRAM_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
# Named, not found by wildcard, so that a parallel make in a clean checkout waits for each view.
COLUMN_TILE_VIEWS = $(addprefix $(COLUMN_ROOT)/build/zeb_tile/views/zeb_tile,.lef _ss.lib _tt.lib _ff.lib .gds)

column_flow = $(call pnr_flow,$(COLUMN_CONFIG),$(COLUMN_RESULTS),$(1),COLUMN_BUILD=$(COLUMN_BUILD) SYNTH_NETLIST_FILES=$(COLUMN_NETLIST) SDC_FILE=$(abspath $(COLUMN_SDC)) $(PNR_COLUMN_HOOKS))

# Column layout that is signed off and handed off
# Release 1.2 is the functional ECO on the routed release 1.0 column (eco/eco.mk builds it).
# COLUMN_FINAL_BUILD=$(COLUMN_BUILD) takes release 1.0's layout instead, with its own sources.
COLUMN_FINAL_BUILD ?= $(COLUMN_ROOT)/build/zeb_column_eco
COLUMN_FINAL_RESULTS = $(COLUMN_FINAL_BUILD)/results/asap7/zeb_column/base
COLUMN_FINAL_SOURCE = $(if $(filter $(COLUMN_BUILD),$(COLUMN_FINAL_BUILD)),$(COLUMN_ROOT),$(COLUMN_FINAL_BUILD)/source)
final_flow = $(call pnr_flow,$(COLUMN_CONFIG),$(COLUMN_FINAL_RESULTS),$(1),COLUMN_BUILD=$(COLUMN_FINAL_BUILD) \
  SYNTH_NETLIST_FILES=$(COLUMN_FINAL_BUILD)/synth/zeb_column.v SDC_FILE=$(abspath $(COLUMN_SDC)) $(PNR_COLUMN_HOOKS))

.PHONY: column-synth column-floorplan column-place column-def column-cts column-grt column-route column-final column-views \
  column-clean

# Synthesis, the tile kept as a black box with its slow view
column-synth: $(COLUMN_NETLIST)

$(COLUMN_NETLIST): $(COLUMN_TILE_LIB) \
    $(call content,$(COLUMN_FILE_LIST) $(COLUMN_RTL) $(COLUMN_SDC) $(TOOLS_DIR)/synth.tcl)
	@mkdir -p $(@D)
	@echo "synthesis: zeb_column from $(COLUMN_FILE_LIST) into $(@D)"
	@cd $(COLUMN_ROOT) && $(SYNTH_CMD) -top zeb_column -filelist $(COLUMN_FILE_LIST) -sdc $(COLUMN_SDC) \
	  -out $(@D) -threads $(SYNTH_THREADS) -lib $(COLUMN_TILE_LIB) -lib $(COLUMN_SRAM_LIB) \
	  -blackbox zeb_tile > $(@D)/synth.log 2>&1 \
	  || { tail -n 40 $(@D)/synth.log; echo "synthesis: zeb_column failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

$(COLUMN_RESULTS)/1_2_yosys.v: $(COLUMN_NETLIST)
	@mkdir -p $(COLUMN_RESULTS)
	cp -p $< $@

$(COLUMN_RESULTS)/1_2_yosys.sdc: $(call content,$(COLUMN_SDC))
	@mkdir -p $(COLUMN_RESULTS)
	cp $(COLUMN_SDC) $@

# SRAM model for the layout
# The model's tables end at 227 ps of input slew, and it states that only as the library's
# default_max_transition, which the timer applies to output pins alone. Left so, the repair
# drove an address bit of the two lowest banks over 340 um from one INVx4, with 814 ps of
# slew at the pins. The copy sets the default on each input pin, and the check below makes
# sure that every input got it.
COLUMN_SRAM_LAYOUT_LIB = $(COLUMN_BUILD)/sram/fakeram_256x128.lib

$(COLUMN_SRAM_LAYOUT_LIB): $(COLUMN_SRAM_LIB)
	@mkdir -p $(@D)
	@limit=$$(sed -n 's/^ *default_max_transition : *\([0-9.]*\) *;.*/\1/p' $<); \
	test -n "$$limit" || { echo "sram limits: no default_max_transition in $<"; exit 1; }; \
	sed "s/^\( *\)direction : input *;.*/&\n\1max_transition : $$limit;/" $< > $@.new; \
	inputs=$$(grep -c 'direction : input *;' $<); limits=$$(grep -c "^ *max_transition : $$limit;" $@.new); \
	test "$$inputs" -gt 0 && test "$$limits" -eq "$$inputs" \
	  || { echo "sram limits: $$limits limits for $$inputs input pins or buses"; rm -f $@.new; exit 1; }; \
	mv $@.new $@; echo "sram limits: $@ holds $$inputs input pins or buses to $$limit ns"

# Outline, macros, pins, scan swap and power grid
column-floorplan: $(COLUMN_RESULTS)/2_floorplan.odb

$(COLUMN_RESULTS)/2_floorplan.odb: $(COLUMN_RESULTS)/1_2_yosys.v $(COLUMN_RESULTS)/1_2_yosys.sdc \
    $(COLUMN_SRAM_LAYOUT_LIB) $(COLUMN_TILE_VIEWS) $(call content,$(COLUMN_CONFIG) $(COLUMN_SCRIPTS)/geometry.tcl \
    $(COLUMN_SCRIPTS)/outline.tcl $(COLUMN_SCRIPTS)/pins.tcl $(COLUMN_SCRIPTS)/macro_place.tcl \
    $(COLUMN_SCRIPTS)/regions.tcl $(COLUMN_SCRIPTS)/tapcell.tcl $(COLUMN_SCRIPTS)/pdn.tcl \
    $(COLUMN_SCRIPTS)/scan_swap.tcl $(COLUMN_COMMON)/scan_swap.tcl $(COLUMN_COMMON)/set_rc.tcl \
    $(COLUMN_SCRIPTS)/set_rc.tcl $(PNR_COLUMN_SETTINGS))
	$(call column_flow,do-1_synth do-floorplan)

# Placement and scan stitching
column-place: $(COLUMN_RESULTS)/3_place.odb

$(COLUMN_RESULTS)/3_place.odb: $(COLUMN_RESULTS)/2_floorplan.odb $(call content,$(COLUMN_SCRIPTS)/scan_stitch.tcl)
	$(call column_flow,do-place)

# Placed DEF for the early sign-off checks
column-def: $(COLUMN_BUILD)/zeb_column_placed.def

$(COLUMN_BUILD)/zeb_column_placed.def: $(COLUMN_RESULTS)/3_place.odb $(call content,$(COLUMN_COMMON)/write_def.tcl)
	DEF_INPUT=$< DEF_OUTPUT=$@ $(PNR_CMD) $(COLUMN_COMMON)/write_def.tcl

# Clock trunk, trees and repair
column-cts: $(COLUMN_RESULTS)/4_cts.odb

$(COLUMN_RESULTS)/4_cts.odb: $(COLUMN_RESULTS)/3_place.odb $(call content,$(COLUMN_SCRIPTS)/cts_pre.tcl \
    $(COLUMN_SCRIPTS)/cts_post.tcl $(COLUMN_COMMON)/post_cts.tcl $(PNR_COLUMN_CTS))
	$(call column_flow,do-cts)

# Global route alone, to judge congestion before detailed routing
column-grt: $(COLUMN_RESULTS)/5_1_grt.odb

$(COLUMN_RESULTS)/5_1_grt.odb: $(COLUMN_RESULTS)/4_cts.odb $(call content,$(COLUMN_SCRIPTS)/fastroute.tcl \
    $(COLUMN_SCRIPTS)/grt_repair.tcl)
	$(call column_flow,do-grt)

# Routing
column-route: $(COLUMN_RESULTS)/5_route.odb

$(COLUMN_RESULTS)/5_route.odb: $(COLUMN_RESULTS)/5_1_grt.odb $(call content,$(COLUMN_SCRIPTS)/route_cleanup.tcl \
    $(PNR_COLUMN_ROUTED_REPAIR))
	$(call column_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Fill, reports and GDS
column-final: $(COLUMN_RESULTS)/6_final.gds

$(COLUMN_RESULTS)/6_final.gds: $(COLUMN_RESULTS)/5_route.odb $(call content,$(COLUMN_SCRIPTS)/final_rc.tcl)
	$(call column_flow,do-finish)
	$(call column_flow,do-gds)

# Hand-off views: abstract, and timing at the slow and fast corners in functional mode
COLUMN_VIEWS ?= $(COLUMN_FINAL_BUILD)/views
COLUMN_VIEW_FILES = $(addprefix $(COLUMN_VIEWS)/zeb_column,.lef _ss.lib _ff.lib)

column-views: $(COLUMN_VIEW_FILES)

$(COLUMN_VIEWS)/zeb_column.lef: $(COLUMN_FINAL_RESULTS)/6_final.gds $(call content,$(COLUMN_COMMON)/write_abstract.tcl)
	VIEW_OUTPUT=$@ $(call final_flow,run RUN_SCRIPT=$(COLUMN_COMMON)/write_abstract.tcl RUN_LOG_NAME_STEM=7_abstract)

# Each corner is written in a run of its own.
column_view = SIGNOFF_MODE=func SDC_VIEWS=1 VIEW_CORNER=$(1) VIEW_LIBRARY=zeb_column_$(2) VIEW_SDC=$(abspath $(COLUMN_SDC)) \
  VIEW_OUTPUT=$(3) $(call final_flow,run RUN_SCRIPT=$(COLUMN_COMMON)/write_timing_view.tcl RUN_LOG_NAME_STEM=7_view_$(2))

$(COLUMN_VIEWS)/zeb_column_ss.lib: $(COLUMN_FINAL_RESULTS)/6_final.gds \
    $(call content,$(COLUMN_SDC) $(COLUMN_COMMON)/write_timing_view.tcl)
	$(call column_view,slow,ss,$@)

$(COLUMN_VIEWS)/zeb_column_ff.lib: $(COLUMN_FINAL_RESULTS)/6_final.gds \
    $(call content,$(COLUMN_SDC) $(COLUMN_COMMON)/write_timing_view.tcl)
	$(call column_view,fast,ff,$@)

column-clean:
	rm -rf $(COLUMN_BUILD)/results $(COLUMN_BUILD)/logs $(COLUMN_BUILD)/reports $(COLUMN_BUILD)/objects
