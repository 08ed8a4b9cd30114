# Committed platform lists, included from the top Makefile after flow/Makefile

PYTHON ?= python3
LISTS_DIR = $(PROJECT_DIR)/flow/lists
platform_lists = $(PYTHON) $(PROJECT_DIR)/scripts/platform_lists.py \
	--platform $(PLATFORM_COPY) --stock $(STOCK_PLATFORM) --lists $(LISTS_DIR)

.PHONY: lists check-lists
lists: $(PLATFORM_COPY)/config.mk
	$(platform_lists)

check-lists: $(PLATFORM_COPY)/config.mk
	$(platform_lists) --check
