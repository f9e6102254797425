# Equivalence of drain mutants

.PHONY: equiv-drain-mutant test-equiv-drain-mutant

MUTANT ?= 12
MUTANT_EQUIV_DIR ?= $(BUILD)/mutant_equiv
MUTANT_EQUIV_WORK = $(MUTANT_EQUIV_DIR)/mutant_$(MUTANT)
MUTANT_EQUIV_SOURCE := rtl/tile/zeb_tile_drain.sv
MUTANT_EQUIV_TOP := zeb_tile_drain
MUTANT_EQUIV_THREADS ?= 2
MUTANT_EQUIV_BUDGET_S ?= 300
MUTANT_EQUIV_MITER := tb/zeb_drain_mutant_miter.sv
MUTANT_EQUIV_FORMAL_JOB := tb/zeb_drain_mutant.sby
FORMAL_EXE ?= sby

# The open prover takes the bottom tile, where the equivalence check ends with
# no answer (exit 2), also with the register relation given as hints.
MUTANT_EQUIV_INDEXES ?= 0 1 2 3 4 5 6
MUTANT_FORMAL_INDEXES ?= 7

# Drain mutants, numbered as the tile's mutant check numbers them
MUTANT_LINE_1 := 54
MUTANT_FROM_1 := in_valid & !bottom
MUTANT_TO_1 := 1'b0

MUTANT_LINE_12 := 50
MUTANT_FROM_12 := (tile_index == 3'd7)
MUTANT_TO_12 := ({tile_index[2], 1'b0, tile_index[0]} == 3'd7)

MUTANT_LINE_13 := 155
MUTANT_FROM_13 := in_credit <= receive_pop;
MUTANT_TO_13 := in_credit <= !receive_pop;

# Prove one mutant of the drain stage equal to the original at each tile index
# The copies for the open prover leave out the concurrent assertions, which its
# front end can't read; they drive no logic.
equiv-drain-mutant:
	@test -n "$(MUTANT_LINE_$(MUTANT))" || { echo "mutant equivalence: no mutant $(MUTANT) is listed"; exit 1; }
	@rm -rf $(MUTANT_EQUIV_WORK)
	@mkdir -p $(MUTANT_EQUIV_WORK)/source $(MUTANT_EQUIV_WORK)/run/in $(MUTANT_EQUIV_WORK)/formal
	@date +%s > $(MUTANT_EQUIV_WORK)/start
	@echo "mutant equivalence: mutant $(MUTANT), line $(MUTANT_LINE_$(MUTANT)) of $(MUTANT_EQUIV_SOURCE)"

	@cp $(MUTANT_EQUIV_SOURCE) $(MUTANT_EQUIV_WORK)/source/$(MUTANT_EQUIV_TOP).sv
	@LINE="$(MUTANT_LINE_$(MUTANT))" FROM="$(MUTANT_FROM_$(MUTANT))" TO="$(MUTANT_TO_$(MUTANT))" \
	  perl -i -ne 'if ($$. == $$ENV{LINE}) { $$found = s/\Q$$ENV{FROM}\E/$$ENV{TO}/g; } print; END { exit($$found == 1 ? 0 : 1); }' \
	  $(MUTANT_EQUIV_WORK)/source/$(MUTANT_EQUIV_TOP).sv \
	  || { echo "mutant equivalence: line $(MUTANT_LINE_$(MUTANT)) does not hold the text once"; exit 1; }
	@diff $(MUTANT_EQUIV_SOURCE) $(MUTANT_EQUIV_WORK)/source/$(MUTANT_EQUIV_TOP).sv | sed -n 's/^[<>]/mutant equivalence: &/p'

	@echo "mutant equivalence: synthesis of the mutated copy"
	@realpath $(MUTANT_EQUIV_WORK)/source/$(MUTANT_EQUIV_TOP).sv > $(MUTANT_EQUIV_WORK)/source/mutant.f
	@echo "create_clock -name clk -period $$(jq -r '.clocks[0].period_ns' designs/zeb_tile.json) [get_ports clk]" \
	  > $(MUTANT_EQUIV_WORK)/source/clock.sdc
	@$(SYNTH_CMD) -top $(MUTANT_EQUIV_TOP) -filelist $(MUTANT_EQUIV_WORK)/source/mutant.f \
	  -sdc $(MUTANT_EQUIV_WORK)/source/clock.sdc -out $(MUTANT_EQUIV_WORK)/synth -threads 4 -stages 1 \
	  > $(MUTANT_EQUIV_WORK)/synth.log 2>&1 \
	  || { tail -n 20 $(MUTANT_EQUIV_WORK)/synth.log; echo "mutant equivalence: synthesis failed"; exit 1; }
	@cp $(MUTANT_EQUIV_WORK)/synth/$(MUTANT_EQUIV_TOP).v $(MUTANT_EQUIV_WORK)/run/in/netlist.v
	@cp -r $(MUTANT_EQUIV_WORK)/synth/stages $(MUTANT_EQUIV_WORK)/run/in/stages

	@echo "mutant equivalence: reference from the original RTL"
	@$(EQUIV_REF_CMD) --top $(MUTANT_EQUIV_TOP) $(foreach lib,$(EQUIV_CELL_LIBS),--lib $(lib)) \
	  --findings $(MUTANT_EQUIV_WORK)/run/in/ref.findings -o $(MUTANT_EQUIV_WORK)/run/in/ref.v \
	  $(MUTANT_EQUIV_SOURCE) > $(MUTANT_EQUIV_WORK)/ref.log 2>&1 \
	  || { tail -n 20 $(MUTANT_EQUIV_WORK)/ref.log; echo "mutant equivalence: reference failed"; exit 1; }

	@cd "$$(realpath $(MUTANT_EQUIV_WORK)/run)" || exit 1; \
	  failed=0; \
	  for index in $(MUTANT_EQUIV_INDEXES); do \
	    sed -e "s|@TOP@|$(MUTANT_EQUIV_TOP)|" -e "s|@LIBS@|$(call equiv_list,$(EQUIV_CELL_LIBS))|" \
	      -e "s|@RESET@|reset|" -e "s|@CLOCK@|clk|" \
	      -e "s|@CONSTANTS@|'tile_index[0]': $$((index & 1)), 'tile_index[1]': $$((index >> 1 & 1)), 'tile_index[2]': $$((index >> 2 & 1))|" \
	      -e "s|@NAME@|index_$$index|" -e "s|@BUDGET@|$(MUTANT_EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(MUTANT_EQUIV_THREADS)|" \
	      $(TOOLS_DIR)/mutant_equiv_job.yaml > index_$$index.yaml; \
	    proof_start=$$(date +%s); \
	    $(EQUIV_CMD) --config index_$$index.yaml > index_$$index.out 2>&1; status=$$?; \
	    case $$status in 0) verdict=equal ;; 1) verdict="not equivalent" ;; *) verdict="no answer" ;; esac; \
	    echo "mutant equivalence: tile_index $$index, equivalence check exit $$status, $$verdict, $$(($$(date +%s) - proof_start)) s"; \
	    [ $$status -eq 0 ] || { failed=1; grep -m 1 'Verdict:' index_$$index.out | sed 's/.*Verdict: /mutant equivalence:   /'; }; \
	  done; \
	  echo $$failed > ../equiv_failed

	@sed '/^  \/\/ Check invariants$$/,/^endmodule/{/^endmodule/!d}' $(MUTANT_EQUIV_SOURCE) \
	  > $(MUTANT_EQUIV_WORK)/formal/$(MUTANT_EQUIV_TOP).sv
	@sed -e '/^  \/\/ Check invariants$$/,/^endmodule/{/^endmodule/!d}' -e 's/^module $(MUTANT_EQUIV_TOP) /module $(MUTANT_EQUIV_TOP)_mutant /' \
	  $(MUTANT_EQUIV_WORK)/source/$(MUTANT_EQUIV_TOP).sv > $(MUTANT_EQUIV_WORK)/formal/$(MUTANT_EQUIV_TOP)_mutant.sv
	@! grep -q 'property' $(MUTANT_EQUIV_WORK)/formal/*.sv \
	  || { echo "mutant equivalence: the copies for the open prover still hold assertions"; exit 1; }
	@cd $(MUTANT_EQUIV_WORK)/formal || exit 1; \
	  failed=0; \
	  for index in $(MUTANT_FORMAL_INDEXES); do \
	    sed -e "s|@INDEX@|$$index|" -e "s|@ORIGINAL@|$(MUTANT_EQUIV_TOP).sv|" -e "s|@MUTANT@|$(MUTANT_EQUIV_TOP)_mutant.sv|" \
	      -e "s|@MITER@|$(abspath $(MUTANT_EQUIV_MITER))|" $(abspath $(MUTANT_EQUIV_FORMAL_JOB)) > index_$$index.sby; \
	    proof_start=$$(date +%s); \
	    $(FORMAL_EXE) -f index_$$index.sby > index_$$index.out 2>&1; status=$$?; \
	    case $$status in 0) verdict=equal ;; 2) verdict="not equivalent" ;; *) verdict="no answer" ;; esac; \
	    echo "mutant equivalence: tile_index $$index, open prover exit $$status, $$verdict, $$(($$(date +%s) - proof_start)) s"; \
	    [ $$status -eq 0 ] || { failed=1; grep -m 1 'failed\|ERROR' index_$$index.out | sed 's/^/mutant equivalence:   /'; }; \
	  done; \
	  echo $$failed > ../formal_failed

	@total=$$(($$(date +%s) - $$(cat $(MUTANT_EQUIV_WORK)/start))); \
	  if [ "$$(cat $(MUTANT_EQUIV_WORK)/equiv_failed)$$(cat $(MUTANT_EQUIV_WORK)/formal_failed)" = 00 ]; then \
	    echo "mutant equivalence: mutant $(MUTANT) PASS, equal to the original at every tile index, $$total s"; \
	  else \
	    echo "mutant equivalence: mutant $(MUTANT) FAIL, logs in $(MUTANT_EQUIV_WORK), $$total s"; exit 1; \
	  fi

# Mutants that the bench catches must fail the check with a real difference
test-equiv-drain-mutant:
	@for mutant in 1 13; do \
	  log=$(MUTANT_EQUIV_DIR)/test_$$mutant.log; mkdir -p $(MUTANT_EQUIV_DIR); \
	  if $(MAKE) --no-print-directory equiv-drain-mutant MUTANT=$$mutant > $$log 2>&1; then \
	    echo "mutant equivalence test: mutant $$mutant passed, but the bench catches it"; exit 1; \
	  fi; \
	  grep -q ', not equivalent,' $$log || { tail -n 5 $$log; echo "mutant equivalence test: mutant $$mutant failed without a difference"; exit 1; }; \
	  grep 'not equivalent\|FAIL' $$log | sed 's/^mutant equivalence: /mutant equivalence test: /'; \
	done
	@echo "mutant equivalence test: both caught mutants fail"
