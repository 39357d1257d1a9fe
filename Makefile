# Aronia-GFD build. Every stage reruns when the content of its inputs changes
# (scripts/stamp.py), not when a file's date changes.

PYTHON ?= python3
BUILD  := build
STAMPS := $(BUILD)/stamps
STAMP  := $(PYTHON) scripts/stamp.py

.PHONY: all test FORCE
all: test

FORCE:

include $(sort $(wildcard mk/*.mk))
