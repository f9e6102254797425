# Column layout settings

COLUMN_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COLUMN_PROJECT_DIR := $(abspath $(COLUMN_FLOW_DIR)/../..)

# Design and folders
export PLATFORM = asap7
export DESIGN_NAME = zeb_column
export DESIGN_NICKNAME = zeb_column
export COLUMN_BUILD ?= $(COLUMN_PROJECT_DIR)/build/zeb_column
export WORK_HOME = $(COLUMN_BUILD)
export FLOW_VARIANT = base

# Netlist and constraints from the project's synthesis
export SYNTH_NETLIST_FILES ?= $(COLUMN_BUILD)/synth/zeb_column.v
export SDC_FILE ?= $(COLUMN_PROJECT_DIR)/constraints/zeb_column.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Tile and SRAM views
TILE_VIEWS ?= $(COLUMN_PROJECT_DIR)/build/zeb_tile/views
TILE_LEF ?= $(TILE_VIEWS)/zeb_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/zeb_tile_ss.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/zeb_tile_ff.lib
TILE_GDS ?= $(COLUMN_PROJECT_DIR)/build/zeb_tile/results/asap7/zeb_tile/base/6_final.gds
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# The layout reads a copy of the SRAM model that holds each input to the model's slew range
# (flow/column.mk makes it), so that the repair buffers the long address and write data nets.
SRAM_LIB = $(COLUMN_BUILD)/sram/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_GDS = $(TILE_GDS)

# Libraries and corners
# The standard cells come first, because the first library read sets the units, and LVT
# leads, so flops, tie cells and clock buffers are LVT. The SRAM has a typical view only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST) $(SRAM_LIB)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(COLUMN_FLOW_DIR)/set_rc.tcl

# Barred cells
# The platform sets this list after the design's settings, so it is overridden here.
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and registers stay LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Threads and seed
export NUM_CORES = 8
export OR_SEED = 7

# Floorplan
# The outline script sets the die from the tile's LEF and the instance area.
export PRE_FLOORPLAN_TCL = $(COLUMN_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(COLUMN_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(COLUMN_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(COLUMN_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(COLUMN_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(COLUMN_FLOW_DIR)/pdn.tcl

# Placement
# Repairs keep 30% of the slew limit in hand. The repair after global routing is skipped
# (see grt_repair.tcl), so routed wires must not push a net over the limit.
export PLACE_DENSITY = 0.40
export SLEW_MARGIN = 30
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COLUMN_FLOW_DIR)/scan_stitch.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(COLUMN_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(COLUMN_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(COLUMN_FLOW_DIR)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COLUMN_FLOW_DIR)/grt_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(COLUMN_FLOW_DIR)/route_cleanup.tcl

# Repair on the extracted routes
# Setup is repaired 40 ps past zero, because the sign-off extraction read the long crossbar
# wires into the broadcast head up to 40 ps slower than the router's own. Slew and load get
# no margin there, since every extra buffer on a routed trunk costs a detour.
export ROUTED_ROUNDS = 6
export ROUTED_SETUP_MARGIN = 40
export ROUTED_HOLD_MARGIN = 10
export ROUTED_SLEW_MARGIN = 0

# Reports
export PRE_FINAL_REPORT_TCL = $(COLUMN_FLOW_DIR)/final_rc.tcl
