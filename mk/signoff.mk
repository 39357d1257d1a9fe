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
