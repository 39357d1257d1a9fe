# sign-off runs; each --only run gets its own output folder, since a run empties it

SIGNOFF         ?= signoff
SIGNOFF_JOBS    ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-function signoff-function-bank signoff-function-top early-bank early-top

signoff-function: signoff-function-bank signoff-function-top

signoff-function-bank:
	$(SIGNOFF) run signoff/gfd_bank.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/gfd_bank.function

signoff-function-top:
	$(SIGNOFF) run signoff/gfd_top.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/gfd_top.function

# full sign-off of every level from a clean checkout
# Every level is built to GDS and its hand-off views first. The command and
# the project's own checks then all run, whatever fails, and the last line
# gives the verdict of each. The bank's sign-off run goes on beside the top's
# flow, and the top's beside the project's own checks (scripts/signoff_all.sh).
# SIGNOFF_ARGS=--record records the figures.
SIGNOFF_ARGS ?=
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: signoff signoff-build

signoff-build: bank-final bank-gds
	$(MAKE) top-gds top-power-check
	$(MAKE) views

signoff:
	@BUILD="$(BUILD)" MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" SIGNOFF_JOBS="$(SIGNOFF_JOBS)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	  SIGNOFF_OUT="$(SIGNOFF_OUT)" scripts/signoff_all.sh

# drop maps of the top's rails from its sign-off run
# The system's Python has the NumPy and Pillow that the script needs.
DROP_PYTHON ?= /usr/bin/python3

.PHONY: top-drop-maps

top-drop-maps:
	@for net in VDD VSS; do \
	  $(DROP_PYTHON) scripts/drop_map.py $(SIGNOFF_OUT)/gfd_top/ir/$$net.voltage.csv $$net 0.7 \
	    $(SIGNOFF_OUT)/gfd_top/ir/drop_$$net.png || exit 1; \
	done
