# Placed cell count

CELLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CELLS_ROOT := $(abspath $(CELLS_DIR)/..)
CELL_COUNT_DIR ?= $(CELLS_ROOT)/build/cell_count
CELL_COUNT_THREADS ?= 4

# Estimates of the Zeballos-CGRA Block Implementation Specification
CELL_ESTIMATES ?= zeb_tile 36000 top 30000 column 320000

.PHONY: cell-count

# Count the routed tile, then the top, with the column as top + 8 x tile
cell-count: PNR_THREADS = $(CELL_COUNT_THREADS)
cell-count:
	@mkdir -p $(CELL_COUNT_DIR)
	COUNT_LAYOUT=$(TILE_RESULTS)/6_final.odb COUNT_OUTPUT=$(CELL_COUNT_DIR)/zeb_tile.counts \
	  COUNT_ESTIMATES="$(CELL_ESTIMATES)" $(PNR_CMD) $(CELLS_ROOT)/scripts/count_cells.tcl
	COUNT_LAYOUT=$(COLUMN_FINAL_RESULTS)/6_final.odb COUNT_TILE=$(CELL_COUNT_DIR)/zeb_tile.counts \
	  COUNT_NETLIST=$(COLUMN_FINAL_BUILD)/synth/zeb_column.v COUNT_ESTIMATES="$(CELL_ESTIMATES)" \
	  $(PNR_CMD) $(CELLS_ROOT)/scripts/count_cells.tcl
