# Column bench with every tile at the other legal width
#
# The column builds its tiles at W = 16, so no sign-off run elaborates the tile's logic for a group
# that spans two windows (W = 8). This target runs the design's bench runs, but one named below, in
# the four-state simulator with tb/zeb_tile_width.sv as a second top, which sets W of u_tile0 to
# u_tile7 by defparam (Verilator refuses a defparam path of more than one level). Result beats are
# checked against the same model. A pass may take twice the cycles at W = 8 while the model's bound
# assumes W = 16, so the bound_pct figures of these runs mean nothing and are not read.

.PHONY: bench-tile-width test-tile-width

BENCH_TILE_W ?= 8
BENCH_TILE_W_DIR = $(abspath $(BUILD))/bench/tile_w$(BENCH_TILE_W)
# Runs: the design's bench runs but the status run, which checks run cycles against the T0 that the
# interface specifies for the column's W = 16 (34, or 35 when coordinate 15 differs); a one-group pass
# takes one cycle more at W = 8.
BENCH_TILE_W_RUNS ?= $(filter-out +test=status,$(BENCH_RUNS))
# RTL of the runs, and the width that the second top sets; the check's own fault test changes these
BENCH_TILE_W_RTL ?= $(COLUMN_FILES)
BENCH_TILE_W_DEFINE ?= $(BENCH_TILE_W)

bench-tile-width:
	@mkdir -p $(BENCH_TILE_W_DIR)
	@printf '%s\n' $(SIM_MODELS) $(BENCH_TILE_W_RTL) $(BENCH_FILES) tb/zeb_tile_width.sv > $(BENCH_TILE_W_DIR)/files.f
	@expected="W = $$(printf '$(BENCH_TILE_W) %.0s' 1 2 3 4 5 6 7 8)"; expected=$${expected% }; \
	pass=0; fail=0; \
	for run in $(BENCH_TILE_W_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_TILE_W_DIR)/$$(echo $$run | tr '+=,' '___').log; \
	  if ! $(call sim_rtl_tops,$(BENCH_TILE_W_DIR)/files.f,zeb_column_tb zeb_tile_width,TILE_W=$(BENCH_TILE_W_DEFINE),$$args) \
	      > $$log 2>&1; then \
	    fail=$$((fail + 1)); echo "bench_tile_width: $$args failed (simulator exit), see $$log"; tail -n 5 $$log; \
	  elif [ "$$(grep -v "^- " $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    fail=$$((fail + 1)); echo "bench_tile_width: $$args failed (no BENCH PASS), see $$log"; tail -n 5 $$log; \
	  elif ! grep -q "^- tile width: u_tile0 to u_tile7 $$expected$$" $$log; then \
	    fail=$$((fail + 1)); echo "bench_tile_width: $$args ran without every tile at W = $(BENCH_TILE_W), see $$log"; \
	    grep "tile width" $$log || echo "bench_tile_width: no tile width line"; \
	  else \
	    pass=$$((pass + 1)); echo "bench_tile_width: $$args passed with every tile at W = $(BENCH_TILE_W)"; \
	  fi; \
	done; \
	echo "bench_tile_width: $$pass passed, $$fail failed"; \
	if [ $$fail -eq 0 ] && [ $$pass -gt 0 ]; then echo "BENCH TILE WIDTH PASS"; else echo "BENCH TILE WIDTH FAIL"; exit 1; fi

# Fault cases of the check: the operand stage's last-part compare inverted (seen only at W = 8),
# and the second top setting W = 16 where the check asks for 8. Each must fail.
BENCH_TILE_W_FAULT_DIR = $(abspath $(BUILD))/bench/tile_width_faults
bench_tile_w_operand = rtl/tile/zeb_tile_operand.sv

test-tile-width:
	@mkdir -p $(BENCH_TILE_W_FAULT_DIR)/rtl/tile
	@sed 's/(part == PART_WIDTH/(part != PART_WIDTH/' $(bench_tile_w_operand) > $(BENCH_TILE_W_FAULT_DIR)/$(bench_tile_w_operand)
	@test "$$(diff $(bench_tile_w_operand) $(BENCH_TILE_W_FAULT_DIR)/$(bench_tile_w_operand) | grep -c '^>')" = 1 \
	  || { echo "test_tile_width: the operand fault did not change exactly one line"; echo "TEST TILE WIDTH FAIL"; exit 1; }
	@failed=0; \
	if $(MAKE) --no-print-directory bench-tile-width BENCH_TILE_W_DIR=$(BENCH_TILE_W_FAULT_DIR)/operand \
	    BENCH_TILE_W_RTL="$(patsubst $(bench_tile_w_operand),$(BENCH_TILE_W_FAULT_DIR)/$(bench_tile_w_operand),$(COLUMN_FILES))" \
	    > $(BENCH_TILE_W_FAULT_DIR)/operand.log 2>&1; then \
	  failed=$$((failed + 1)); echo "test_tile_width: FAIL: the inverted last-part compare passed"; \
	elif ! grep -q '^BENCH FAIL' $(BENCH_TILE_W_FAULT_DIR)/operand/*.log; then \
	  failed=$$((failed + 1)); echo "test_tile_width: FAIL: the inverted last-part compare stopped no bench, see $(BENCH_TILE_W_FAULT_DIR)/operand.log"; \
	else echo "test_tile_width: pass: the inverted last-part compare fails: $$(grep -l '^BENCH FAIL' $(BENCH_TILE_W_FAULT_DIR)/operand/*.log | wc -l) of $(words $(BENCH_TILE_W_RUNS)) runs end in BENCH FAIL"; fi; \
	if $(MAKE) --no-print-directory bench-tile-width BENCH_TILE_W_DIR=$(BENCH_TILE_W_FAULT_DIR)/width BENCH_TILE_W_DEFINE=16 \
	    > $(BENCH_TILE_W_FAULT_DIR)/width.log 2>&1; then \
	  failed=$$((failed + 1)); echo "test_tile_width: FAIL: tiles at W = 16 passed the W = 8 check"; \
	elif [ "$$(grep -c 'without every tile' $(BENCH_TILE_W_FAULT_DIR)/width.log)" != $(words $(BENCH_TILE_W_RUNS)) ]; then \
	  failed=$$((failed + 1)); echo "test_tile_width: FAIL: not every run at W = 16 failed on the width, see $(BENCH_TILE_W_FAULT_DIR)/width.log"; \
	else echo "test_tile_width: pass: tiles at W = 16 fail the W = 8 check in all $(words $(BENCH_TILE_W_RUNS)) runs"; fi; \
	if [ $$failed -eq 0 ]; then echo "TEST TILE WIDTH PASS"; else echo "TEST TILE WIDTH FAIL"; exit 1; fi
