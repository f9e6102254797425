# Hand-off constraints

HANDOFF_SDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_WRITER := $(HANDOFF_SDC_ROOT)/flow/common/write_handoff_sdc.tcl
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_SDC_MODES),$(TILE_VIEWS)/zeb_tile_$(mode).sdc \
  $(COLUMN_VIEWS)/zeb_column_$(mode).sdc)

# The column is timed with the tile views it was built with, even where TILE_VIEWS moves the
# tile's hand-off files elsewhere.
HANDOFF_TILE_TIMING_VIEWS = $(patsubst %/,%,$(dir $(COLUMN_TILE_LIB)))

.PHONY: handoff-sdc check-handoff-sdc

handoff-sdc: $(HANDOFF_SDC_FILES)

# One file per level and mode, written from the routed database
# SDC_VIEWS=0 keeps the port drivers, which only the timing views leave out.
handoff_sdc_vars = SDC_VIEWS=0 SIGNOFF_MODE=$(1) HANDOFF_SDC_SOURCE=$(abspath $(2)) VIEW_OUTPUT=$(3)
handoff_sdc_run = run RUN_SCRIPT=$(HANDOFF_SDC_WRITER) RUN_LOG_NAME_STEM=7_handoff_sdc_$(1)

$(TILE_VIEWS)/zeb_tile_%.sdc: $(TILE_RESULTS)/6_final.gds $(call content,$(TILE_SDC) $(HANDOFF_SDC_WRITER))
	$(call handoff_sdc_vars,$*,$(TILE_SDC),$@) $(call tile_flow,$(call handoff_sdc_run,$*))

$(COLUMN_VIEWS)/zeb_column_%.sdc: $(COLUMN_FINAL_RESULTS)/6_final.gds $(COLUMN_TILE_VIEWS) \
    $(call content,$(COLUMN_SDC) $(HANDOFF_SDC_WRITER))
	$(call handoff_sdc_vars,$*,$(COLUMN_SDC),$@) \
	  $(call final_flow,$(call handoff_sdc_run,$*) TILE_VIEWS=$(HANDOFF_TILE_TIMING_VIEWS))

# Comparison with the source constraints
# Each level, mode and corner is timed in sessions of its own, as sign-off times each corner:
# the hand-off file as written and the source with its budget procedures side by side, then the hand-off
# file with the source's reference pins, which must agree with the source in every figure.
HANDOFF_CHECK_WORK ?= $(abspath $(BUILD))/handoff_sdc_check
HANDOFF_CHECK_LEVELS ?= zeb_tile zeb_column
HANDOFF_CHECK_CORNERS ?= SS FF
HANDOFF_CHECK_EXE ?= openroad
HANDOFF_CHECK_THREADS ?= 2
HANDOFF_CHECK_SCRIPT := $(HANDOFF_SDC_ROOT)/scripts/check_handoff_sdc.tcl

handoff_check_session = $(HANDOFF_CHECK_EXE) -no_init -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit \
  $(HANDOFF_CHECK_SCRIPT)

check-handoff-sdc: $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF_CHECK_WORK); passed=0; failed=0; \
	for level in $(HANDOFF_CHECK_LEVELS); do \
	  case $$level in \
	    zeb_tile) config=$(TILE_CONFIG) results=$(TILE_RESULTS) views=$(TILE_VIEWS) source=$(abspath $(TILE_SDC)) ;; \
	    zeb_column) config=$(COLUMN_CONFIG) results=$(COLUMN_FINAL_RESULTS) views=$(COLUMN_VIEWS) source=$(abspath $(COLUMN_SDC)) ;; \
	  esac; \
	  flow_value() { $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$$config \
	    TILE_VIEWS=$(HANDOFF_TILE_TIMING_VIEWS) print-$$1 | sed -n "s/^$$1: //p"; }; \
	  export HANDOFF_CHECK_LEVEL=$$level HANDOFF_CHECK_NETLIST=$$results/6_final.v HANDOFF_CHECK_SPEF=$$results/6_final.spef \
	    HANDOFF_CHECK_SOURCE=$$source HANDOFF_CHECK_LEFS="$$(flow_value TECH_LEF) $$(flow_value SC_LEF) $$(flow_value ADDITIONAL_LEFS)"; \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    case $$corner in SS) libs=SLOW_LIB_FILES ;; FF) libs=FAST_LIB_FILES ;; *) libs=none ;; esac; \
	    export HANDOFF_CHECK_CORNER=$$corner HANDOFF_CHECK_LIBS="$$(flow_value $$libs)"; \
	    for mode in $(HANDOFF_SDC_MODES); do \
	      work=$(HANDOFF_CHECK_WORK)/$$level/$$mode/$$corner; mkdir -p $$work; start=$$(date +%s); \
	      export HANDOFF_CHECK_MODE=$$mode HANDOFF_CHECK_WORK=$$work HANDOFF_CHECK_SDC=$$views/$${level}_$$mode.sdc; \
	      echo "check_handoff_sdc: $$level $$mode $$corner, logs in $$work"; \
	      HANDOFF_CHECK_ROLE=handoff $(handoff_check_session) > $$work/handoff.log 2>&1 & handoff_pid=$$!; \
	      HANDOFF_CHECK_ROLE=source $(handoff_check_session) > $$work/source.log 2>&1 & source_pid=$$!; \
	      status=0; wait $$handoff_pid || status=1; wait $$source_pid || status=1; \
	      grep -h '^check_handoff_sdc:' $$work/handoff.log $$work/source.log; \
	      if [ $$status -eq 0 ]; then \
	        HANDOFF_CHECK_ROLE=aligned $(handoff_check_session) > $$work/aligned.log 2>&1 || status=1; \
	        grep -h '^check_handoff_sdc:' $$work/aligned.log; \
	      fi; \
	      if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	        echo "check_handoff_sdc: FAIL $$level $$mode $$corner"; fi; \
	      echo "check_handoff_sdc: $$level $$mode $$corner took $$(($$(date +%s) - start)) s"; \
	    done; \
	  done; \
	done; \
	echo "check_handoff_sdc: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
