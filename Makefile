# Zeballos-CGRA build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD ?= build

include tools/tools.mk
include flow/content.mk
include flow/flow.mk
-include flow/column.mk
include flow/checks.mk
include flow/sims.mk

.PHONY: all designs check-targets test-checks lint bench bench-verilator tile column signoff signoff-tile signoff-column picture \
  congestion-map own-checks handoff \
  early early-tile early-column ci ci-bench ci-flow ci-gate-tile ci-gate-column clean

all: tile column handoff

# Each level from RTL to GDS, the tile with its hand-off views
tile: tile-final tile-views tile-def
column: column-final column-def

# Sources
TILE_FILES := $(shell grep -v '^\s*$$' rtl/zeb_tile.f)
COLUMN_FILES := $(shell grep -v '^\s*$$' rtl/zeb_column.f)
BENCH_FILES := $(shell grep -v '^\s*$$' tb/bench.f)
SIM_MODELS := tb/models/asap7_icg.sv tb/models/fakeram_256x128.sv
BENCH_RUNS := $(shell jq -r '.bench.plusargs[] | gsub(" "; ",")' designs/zeb_column.json)

# Write the design descriptions from the file lists
designs:
	python3 scripts/write_designs.py

# Lint the RTL of both levels
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module zeb_tile $(SIM_MODELS) $(TILE_FILES)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module zeb_column $(SIM_MODELS) $(COLUMN_FILES)

# Testbench in Verilator, every run of the design's bench
BENCH_DIR := $(BUILD)/bench
bench-verilator: $(BENCH_DIR)/verilator/zeb_column_tb
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_DIR)/verilator/$$(echo $$run | tr '+=,' '___').log; \
	  echo "bench: $$args"; \
	  if timeout 120 $< $$args > $$log 2>&1 && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "bench: $$args failed, see $$log"; tail -n 5 $$log; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]

$(BENCH_DIR)/verilator/zeb_column_tb: $(call content,$(SIM_MODELS) $(COLUMN_FILES) $(BENCH_FILES))
	@mkdir -p $(@D)
	verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module zeb_column_tb -Mdir $(@D)/obj -o ../zeb_column_tb \
	  $(SIM_MODELS) $(COLUMN_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Testbench in the team's four-state simulator
bench:
	@mkdir -p $(BENCH_DIR)/four_state
	@printf '%s\n' $(SIM_MODELS) $(COLUMN_FILES) $(BENCH_FILES) > $(BENCH_DIR)/four_state/files.f
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_DIR)/four_state/$$(echo $$run | tr '+=,' '___').log; \
	  echo "bench: $$args"; \
	  if $(call sim_run,$(BENCH_DIR)/four_state/files.f,zeb_column_tb,$$args) > $$log 2>&1 \
	    && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "bench: $$args failed, see $$log"; tail -n 5 $$log; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# Hand-off views of both levels with their checksums
HANDOFF := $(BUILD)/handoff
HANDOFF_TILE_FILES = $(TILE_VIEW_FILES) $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_SDC)
HANDOFF_COLUMN_FILES = $(COLUMN_VIEW_FILES) $(COLUMN_RESULTS)/6_final.gds $(COLUMN_RESULTS)/6_final.v \
  $(COLUMN_RESULTS)/6_final.spef $(COLUMN_SDC)

handoff: tile-views column-final column-views
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/zeb_tile $(HANDOFF)/zeb_column
	@for file in $(HANDOFF_TILE_FILES); do \
	  cp $$file $(HANDOFF)/zeb_tile/$$(basename $$file | sed 's/^6_final/zeb_tile/'); done
	@for file in $(HANDOFF_COLUMN_FILES); do \
	  cp $$file $(HANDOFF)/zeb_column/$$(basename $$file | sed 's/^6_final/zeb_column/'); done
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(grep -c . $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), checksums in SHA256SUMS"
	@cat $(HANDOFF)/SHA256SUMS

# Sign-off of each level, then the project's own scripts on the routed levels
SIGNOFF_THREADS ?= 8

signoff: signoff-tile signoff-column own-checks

own-checks: column-final cell-models
	$(MAKE) --no-print-directory scan-sim-tile scan-sim-column reset-xcheck flat-timing clock-skew check-targets

signoff-tile: tile
	signoff run signoff/zeb_tile.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/zeb_tile

signoff-column: column signoff-tile
	signoff run signoff/zeb_column.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/zeb_column

# Constraint and tap checks on the placed layouts
early: early-tile early-column

early-tile: tile-def
	signoff run signoff/zeb_tile.toml -j 2 --early $(TILE_BUILD)/zeb_tile_placed.def --out $(BUILD)/signoff/zeb_tile.early

early-column: column-def
	signoff run signoff/zeb_column.toml -j 2 --early $(COLUMN_BUILD)/zeb_column_placed.def --out $(BUILD)/signoff/zeb_column.early

# Floorplan, scan and cell targets of the placed and routed levels
check-targets:
	CHECK_FAULTS=0 scripts/test_checks.sh

# The same checks, each also on its faulty layouts
test-checks:
	scripts/test_checks.sh

# Continuous integration
# The bench checks run beside the layout flow, and each level's early checks beside its later
# stages. Six bench threads, eight layout threads and the early checks fill 15 cores.
CI_BENCH_THREADS := 6

ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-bench ci-flow

ci-bench:
	python3 scripts/write_designs.py --check
	signoff run signoff/zeb_column.toml -j $(CI_BENCH_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_bench
	signoff run signoff/zeb_tile.toml -j $(CI_BENCH_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_bench_tile

ci-flow: ci-gate-tile ci-gate-column early
	CHECK_FAULTS=0 scripts/test_checks.sh

ci-gate-tile: tile-final tile-views tile-def
	$(MAKE) --no-print-directory check-flow-tile equiv-tile

ci-gate-column: column-final column-def
	$(MAKE) --no-print-directory check-flow-column equiv-column

clean:
	rm -rf $(BUILD)/*

# Picture of the routed column for the README
picture: column-final
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(COLUMN_RESULTS)/6_final.def \
	  PICTURE_LEFS="$(TILE_VIEWS)/zeb_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  PICTURE_WIDTH=120 PICTURE_PNG=runs/zeb_column.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# Congestion map of the column's global routes on the trunk layers, for the review
congestion-map: column-final
	python3 scripts/congestion_map.py --def $(COLUMN_RESULTS)/6_final.def --guides $(COLUMN_RESULTS)/route.guide \
	  --layers "M4 M5 M6 M7" --png runs/zeb_column_congestion.png
