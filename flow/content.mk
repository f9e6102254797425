# Content stamps
# A stage depends on the stamps of its source files rather than on the files, so that it
# is redone when a source's content changes and not when only its date does, as after a
# fresh checkout or a touch. $(call content,FILES) names the stamps of FILES inside the
# repository; files outside it are left as they are. Each stamp holds the SHA-256 of its
# file and is rewritten only when that changes.
CONTENT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CONTENT_STAMPS ?= $(CONTENT_ROOT)/build/stamps
content = $(patsubst $(CONTENT_ROOT)/%,$(CONTENT_STAMPS)/%.sha256,$(abspath $(1)))

$(CONTENT_STAMPS)/%.sha256: $(CONTENT_ROOT)/%
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new && if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
