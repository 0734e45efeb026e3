# Content stamps
#
# A stamp names a set of input files and changes only when their content does, so
# a stage that depends on the stamp is redone for an edit and not for a new date.
# The stamp's own recipe runs whenever a file is newer, and leaves the stamp alone
# when the hashes are the same.

ifndef CONTENT_MK
CONTENT_MK := 1
STAMP_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/build/stamps

# $(call content_stamp,NAME): the stamp file of NAME
content_stamp = $(STAMP_DIR)/$(1).sha

# $(eval $(call content_rule,NAME,FILES)): the rule that keeps NAME's stamp
define content_rule
$(STAMP_DIR)/$(1).sha: $(2)
	@mkdir -p $$(@D)
	@sha256sum $$^ > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "content changed: $(1)"; fi
endef
endif
