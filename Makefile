SHELL := /bin/bash
.DELETE_ON_ERROR:

PYTHON ?= python3
BUILD := build
KIT := $(BUILD)/kit

export TMPDIR ?= /tmp

.PHONY: help kit
help:
	@echo "kit                 aged, typical and fast views of the kit, clock rule"

# KIT

# The script compares content hashes and rewrites nothing that is current,
# so it runs every time and leaves later stages alone when the kit is unchanged.
kit:
	$(PYTHON) scripts/derive_kit.py --out $(KIT)
