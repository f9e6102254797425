# Tile layout flow

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)

TILE_BUILD ?= $(FLOW_ROOT)/build/zeb_tile
TILE_FILE_LIST ?= $(FLOW_ROOT)/rtl/zeb_tile.f
TILE_SDC ?= $(FLOW_ROOT)/constraints/zeb_tile.sdc
TILE_STAGES ?= 0
TILE_CONFIG := $(FLOW_DIR)/zeb_tile/config.mk
TILE_RESULTS = $(TILE_BUILD)/results/asap7/zeb_tile/base
TILE_NETLIST = $(TILE_BUILD)/synth/zeb_tile.v
TILE_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' $(TILE_FILE_LIST) 2>/dev/null | grep -v '^[+-]')

# The layout depends on the thread count, so it is pinned.
TILE_THREADS := 8
tile_flow = $(call pnr_flow,$(TILE_CONFIG),$(TILE_RESULTS),$(1),TILE_BUILD=$(TILE_BUILD) \
  SDC_FILE=$(abspath $(TILE_SDC)) NUM_CORES=$(TILE_THREADS) $(if $(TILE_WIDTH),TILE_WIDTH=$(TILE_WIDTH)))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-def \
  tile-scan-check tile-cells tile-clean cell-models

# Synthesis
tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(call content,$(TILE_FILE_LIST) $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl)
	$(call synth_level,zeb_tile,$(TILE_FILE_LIST),$(TILE_SDC),$(TILE_BUILD)/synth,,$(TILE_STAGES))

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	@mkdir -p $(TILE_RESULTS)
	cp -p $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(call content,$(TILE_SDC))
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_SDC) $@

# Floorplan, scan swap and power grid
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc \
    $(call content,$(TILE_CONFIG) $(FLOW_DIR)/zeb_tile/floorplan.tcl $(FLOW_DIR)/zeb_tile/pdn.tcl \
    $(FLOW_DIR)/zeb_tile/pdn_strip.tcl \
    $(FLOW_DIR)/common/scan_swap.tcl $(FLOW_DIR)/common/set_rc.tcl)
	$(call tile_flow,do-1_synth do-floorplan)

# Pins, placement and scan stitching
tile-place: $(TILE_RESULTS)/3_place.odb

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(call content,$(FLOW_DIR)/zeb_tile/pins.tcl \
    $(FLOW_DIR)/common/scan_stitch.tcl)
	$(call tile_flow,do-place)

# Clock tree and repair
tile-cts: $(TILE_RESULTS)/4_cts.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(call content,$(FLOW_DIR)/common/post_cts.tcl)
	$(call tile_flow,do-cts)

# Routing
tile-route: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb
	$(call tile_flow,do-route)

# Fill, reports and GDS
tile-final: $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(call tile_flow,do-finish)
	$(call tile_flow,do-gds)

# Hand-off views: abstract, timing at the slow and fast corners, and layout
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS)/zeb_tile,.lef _ss.lib _tt.lib _ff.lib .gds)

tile-views: $(TILE_VIEW_FILES)

$(TILE_VIEWS)/zeb_tile.lef: $(TILE_RESULTS)/6_final.gds $(call content,$(FLOW_DIR)/zeb_tile/abstract.tcl)
	VIEW_OUTPUT=$@ $(call tile_flow,run RUN_SCRIPT=$(FLOW_DIR)/zeb_tile/abstract.tcl RUN_LOG_NAME_STEM=7_abstract)

# Each corner is written in a run of its own, from constraints without driving cells.
tile_view = SDC_VIEWS=1 VIEW_CORNER=$(1) VIEW_LIBRARY=zeb_tile_$(2) VIEW_SDC=$(abspath $(TILE_SDC)) \
  VIEW_OUTPUT=$(3) $(call tile_flow,run RUN_SCRIPT=$(FLOW_DIR)/common/write_timing_view.tcl \
  RUN_LOG_NAME_STEM=7_view_$(2))

$(TILE_VIEWS)/zeb_tile_ss.lib: $(TILE_RESULTS)/6_final.gds \
    $(call content,$(TILE_SDC) $(FLOW_DIR)/common/write_timing_view.tcl)
	$(call tile_view,slow,ss,$@)

$(TILE_VIEWS)/zeb_tile_ff.lib: $(TILE_RESULTS)/6_final.gds \
    $(call content,$(TILE_SDC) $(FLOW_DIR)/common/write_timing_view.tcl)
	$(call tile_view,fast,ff,$@)

$(TILE_VIEWS)/zeb_tile_tt.lib: $(TILE_RESULTS)/6_final.gds \
    $(call content,$(TILE_SDC) $(FLOW_DIR)/common/write_timing_view.tcl)
	$(call tile_view,typical,tt,$@)

$(TILE_VIEWS)/zeb_tile.gds: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp -p $< $@

# Placed DEF for the early sign-off checks
tile-def: $(TILE_BUILD)/zeb_tile_placed.def

$(TILE_BUILD)/zeb_tile_placed.def: $(TILE_RESULTS)/3_place.odb $(call content,$(FLOW_DIR)/common/write_def.tcl)
	DEF_INPUT=$< DEF_OUTPUT=$@ $(PNR_CMD) $(FLOW_DIR)/common/write_def.tcl

# Scan chains traced in the final layout against the stitch's report
TILE_SCAN_DB ?= $(TILE_RESULTS)/6_final.odb
TILE_SCAN_REPORT ?= $(TILE_BUILD)/reports/asap7/zeb_tile/base/scan_chains_cts.rpt

tile-scan-check: $(TILE_SCAN_DB)
	SCAN_CHECK_DB=$(TILE_SCAN_DB) SCAN_CHECK_REPORT=$(TILE_SCAN_REPORT) SCAN_CHAINS=8 \
	  SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out SCAN_ENABLE_PORT=scan_en \
	  $(PNR_CMD) $(FLOW_DIR)/common/scan_check.tcl

# Cells by threshold voltage, flops, hold buffers and clock buffers of one stage
TILE_STAGE ?= 5_route

tile-cells: $(TILE_RESULTS)/$(TILE_STAGE).odb
	REPORT_INPUT=$< $(PNR_CMD) $(FLOW_DIR)/common/report_cells.tcl

tile-clean:
	rm -rf $(TILE_BUILD)

# Cell models for netlist simulation
# The platform ships RVT models only, so the LVT and SLVT names are made from them.
CELL_MODELS ?= $(FLOW_ROOT)/build/cells/asap7_models.v
CELL_MODEL_SOURCES = $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))

cell-models: $(CELL_MODELS)

$(CELL_MODELS): $(CELL_MODEL_SOURCES)
	@mkdir -p $(dir $@)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODEL_SOURCES); done > $@.tmp
	mv $@.tmp $@
