# Review pictures of the routed layouts

PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PICTURE_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_CELL_LEFS = --lef $(PICTURE_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(addprefix --lef ,$(wildcard $(PICTURE_KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef))

.PHONY: pictures

pictures: runs/zeb_column_floorplan.png runs/zeb_tile_layout.png runs/zeb_column_eco.png

# The routed DEFs are prerequisites only by date. Naming the stages that write them would let a
# picture rebuild a layout.
runs/zeb_column_floorplan.png: $(COLUMN_RESULTS)/6_final.def scripts/draw_layout.py
	$(PICTURE_PYTHON) scripts/draw_layout.py column --def $(COLUMN_RESULTS)/6_final.def $(PICTURE_CELL_LEFS) \
	  --lef $(TILE_VIEWS)/zeb_tile.lef --lef $(PICTURE_KIT_LEF)/fakeram_256x128.lef --height 600 --png $@

runs/zeb_tile_layout.png: $(TILE_RESULTS)/6_final.def scripts/draw_layout.py
	$(PICTURE_PYTHON) scripts/draw_layout.py tile --def $(TILE_RESULTS)/6_final.def $(PICTURE_CELL_LEFS) \
	  --height 600 --png $@

# Release 1.2 column with the cells of its ECO marked
runs/zeb_column_eco.png: $(COLUMN_FINAL_RESULTS)/6_final.def scripts/draw_layout.py
	$(PICTURE_PYTHON) scripts/draw_layout.py column --def $(COLUMN_FINAL_RESULTS)/6_final.def $(PICTURE_CELL_LEFS) \
	  --lef $(TILE_VIEWS)/zeb_tile.lef --lef $(PICTURE_KIT_LEF)/fakeram_256x128.lef --height 600 \
	  --mark $(COLUMN_FINAL_BUILD)/reports/asap7/zeb_column/base/eco_cells.rpt --png $@
