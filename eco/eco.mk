# Release 1.1 functional ECO on the routed release 1.0 column

ECO_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT := $(abspath $(ECO_DIR)/..)

ECO_BUILD ?= $(ECO_ROOT)/build/zeb_column_eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-source

# Release 1.1 sources: a copy of the frozen tree with the patches applied
# The checkout's rtl/ and tb/ stay at release 1.0, so that make rebuilds the start layout.
eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_PATCHES)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cd $(ECO_ROOT) && git ls-files -z | tar --null -T - -cf - | tar xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --batch < $$patch || exit 1; done
	@touch $@
	@echo "eco: release 1.1 sources in $(ECO_SOURCE)"
