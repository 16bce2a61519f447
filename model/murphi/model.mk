# ============================================================================
# model.mk : protocol model checks
# ============================================================================

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	$(MODEL_DIR)run.sh
