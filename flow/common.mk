# Shared settings and the content stamps of every flow level

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
STAMP_DIR := $(PROJECT_ROOT)/build/stamps
export TMPDIR ?= /tmp

# Stages are redone when the content of their inputs changes, not their
# dates, because a fresh checkout gives every file a new date.
# $(call content_stamp,NAME,FILES) rewrites build/stamps/NAME.sha256 only
# when the names or contents of FILES hash differently, and returns its path,
# so a rule that depends on it runs exactly when its inputs changed. An optional
# third argument, a list of settings such as NAME=VALUE, is hashed with the files.
define content_stamp
$(strip $(shell mkdir -p $(STAMP_DIR); \
  new=$$(cd $(PROJECT_ROOT) && { sha256sum $(sort $(2)); $(if $(3),echo '$(3)';) } | sha256sum | cut -d' ' -f1); \
  old=$$(cat $(STAMP_DIR)/$(1).sha256 2>/dev/null); \
  [ "$$new" = "$$old" ] || echo "$$new" > $(STAMP_DIR)/$(1).sha256; \
  echo $(STAMP_DIR)/$(1).sha256))
endef
