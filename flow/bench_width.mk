# Column bench with every tile at the other legal width
#
# The column builds its tiles at W = 16, so no sign-off run elaborates the tile's logic for a group
# that spans two windows (W = 8). This target runs the four-state bench (make bench) with
# tb/zeb_tile_width.sv as a second top, which sets W of u_tile0 to u_tile7 to 8 by defparam
# (Verilator refuses a defparam path of more than one level), and then holds every run's log to
# the width that each tile printed. Result beats are checked against the same model. A pass may take
# twice the cycles at W = 8 while the model's bound assumes W = 16, so the bound_pct figures of these
# runs mean nothing and are not read.

.PHONY: bench-tile-width test-tile-width

BENCH_TILE_W_DIR = $(abspath $(BUILD))/bench/tile_w8
# Runs: the design's bench runs but the status run, which checks run cycles against the T0 that the
# interface specifies for the column's W = 16 (34, or 35 when coordinate 15 differs); a one-group pass
# takes one cycle more at W = 8.
BENCH_TILE_W_RUNS ?= $(filter-out +test=status,$(BENCH_RUNS))
# RTL and second top of the runs; the check's own fault test changes these
BENCH_TILE_W_RTL ?= $(COLUMN_FILES)
BENCH_TILE_W_TOP ?= tb/zeb_tile_width.sv

bench-tile-width:
	@rm -rf $(BENCH_TILE_W_DIR)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_TILE_W_DIR) BENCH_RUNS="$(BENCH_TILE_W_RUNS)" \
	  BENCH_RTL="$(BENCH_TILE_W_RTL)" BENCH_PROBES=$(BENCH_TILE_W_TOP) BENCH_TOPS="zeb_column_tb zeb_tile_width" \
	  || { echo "BENCH TILE WIDTH FAIL"; exit 1; }
	@for log in $(BENCH_TILE_W_DIR)/four_state/*.log; do \
	  grep -q '^- tile width: u_tile0 to u_tile7 W = 8 8 8 8 8 8 8 8$$' $$log \
	    || { echo "bench_tile_width: not every tile at W = 8 in $$log"; echo "BENCH TILE WIDTH FAIL"; exit 1; }; \
	done; \
	echo "bench_tile_width: $(words $(BENCH_TILE_W_RUNS)) runs with every tile at W = 8"; echo "BENCH TILE WIDTH PASS"

# Fault cases of the check: the operand stage's last-part compare inverted (seen only at W = 8),
# and the second top setting W = 16. Each must fail.
BENCH_TILE_W_FAULT_DIR = $(abspath $(BUILD))/bench/tile_width_faults
bench_tile_w_operand = rtl/tile/zeb_tile_operand.sv

test-tile-width:
	@rm -rf $(BENCH_TILE_W_FAULT_DIR)
	@mkdir -p $(BENCH_TILE_W_FAULT_DIR)/rtl/tile $(BENCH_TILE_W_FAULT_DIR)/tb
	@sed 's/(part == PART_WIDTH/(part != PART_WIDTH/' $(bench_tile_w_operand) > $(BENCH_TILE_W_FAULT_DIR)/$(bench_tile_w_operand)
	@sed 's/TILE_W = 8;/TILE_W = 16;/' tb/zeb_tile_width.sv > $(BENCH_TILE_W_FAULT_DIR)/tb/zeb_tile_width.sv
	@for file in $(bench_tile_w_operand) tb/zeb_tile_width.sv; do \
	  test "$$(diff $$file $(BENCH_TILE_W_FAULT_DIR)/$$file | grep -c '^>')" = 1 \
	    || { echo "test_tile_width: the fault of $$file did not change exactly one line"; echo "TEST TILE WIDTH FAIL"; exit 1; }; \
	done
	@failed=0; \
	if $(MAKE) --no-print-directory bench-tile-width BENCH_TILE_W_DIR=$(BENCH_TILE_W_FAULT_DIR)/operand \
	    BENCH_TILE_W_RTL="$(patsubst $(bench_tile_w_operand),$(BENCH_TILE_W_FAULT_DIR)/$(bench_tile_w_operand),$(COLUMN_FILES))" \
	    > $(BENCH_TILE_W_FAULT_DIR)/operand.log 2>&1; then \
	  failed=$$((failed + 1)); echo "test_tile_width: FAIL: the inverted last-part compare passed"; \
	elif ! grep -q '^BENCH FAIL' $(BENCH_TILE_W_FAULT_DIR)/operand/four_state/*.log; then \
	  failed=$$((failed + 1)); echo "test_tile_width: FAIL: the inverted last-part compare stopped no bench, see $(BENCH_TILE_W_FAULT_DIR)/operand.log"; \
	else echo "test_tile_width: pass: the inverted last-part compare fails: $$(grep -l '^BENCH FAIL' $(BENCH_TILE_W_FAULT_DIR)/operand/four_state/*.log | wc -l) of $(words $(BENCH_TILE_W_RUNS)) runs end in BENCH FAIL"; fi; \
	if $(MAKE) --no-print-directory bench-tile-width BENCH_TILE_W_DIR=$(BENCH_TILE_W_FAULT_DIR)/width \
	    BENCH_TILE_W_TOP=$(BENCH_TILE_W_FAULT_DIR)/tb/zeb_tile_width.sv > $(BENCH_TILE_W_FAULT_DIR)/width.log 2>&1; then \
	  failed=$$((failed + 1)); echo "test_tile_width: FAIL: tiles at W = 16 passed the W = 8 check"; \
	elif ! grep -q 'not every tile at W = 8' $(BENCH_TILE_W_FAULT_DIR)/width.log; then \
	  failed=$$((failed + 1)); echo "test_tile_width: FAIL: tiles at W = 16 failed for another cause, see $(BENCH_TILE_W_FAULT_DIR)/width.log"; \
	else echo "test_tile_width: pass: tiles at W = 16 pass the bench and fail the width check"; fi; \
	if [ $$failed -eq 0 ]; then echo "TEST TILE WIDTH PASS"; else echo "TEST TILE WIDTH FAIL"; exit 1; fi
