# scan shift of the placed databases and the four-state run of the RTL

CHECKS_BUILD   := $(BUILD)/checks
SCAN_BANK_ODB  ?= $(BUILD)/gfd_bank/6_place.odb
SCAN_TOP_ODB   ?= $(BUILD)/gfd_top/6_place.odb
SCAN_THREADS   ?= 4
SCAN_SCRIPTS   := scripts/scan_shift.py scripts/scan_netlist.tcl
SCAN_BANK_OUT  := $(CHECKS_BUILD)/gfd_bank/scan_chains.json
SCAN_TOP_OUT   := $(CHECKS_BUILD)/gfd_top/scan_chains.json

# Icarus shows unknown values but takes about 25 minutes for the top, where
# Verilator builds and runs both start states in about 13
SCAN_BANK_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR  ?= verilator

FOURSTATE_RTL   := $(shell $(PYTHON) -c "import json; print(*json.load(open('designs/gfd_top.json'))['files'])")
FOURSTATE_FILES := scripts/fourstate.py tests/fourstate/gfd_fourstate_tb.sv designs/gfd_top.json \
                   tests/cases/fourstate_fakeram_256x64.sv tests/cases/fourstate_fakeram_256x128.sv
FOURSTATE_OUT   := $(CHECKS_BUILD)/fourstate/result.txt

.PHONY: scan-check-bank scan-check-top fourstate

scan-check-bank: $(SCAN_BANK_OUT)
scan-check-top: $(SCAN_TOP_OUT)
fourstate: $(FOURSTATE_OUT)

# scan shift of the bank
# The databases are checked as they stand and are not rebuilt from here, so
# bank-place and top-place come first.
$(STAMPS)/scan_check_bank.sha: FORCE
	@$(STAMP) $@ --var SIMULATOR=$(SCAN_BANK_SIMULATOR) $(SCAN_SCRIPTS) $(SCAN_BANK_ODB)

$(SCAN_BANK_OUT): $(STAMPS)/scan_check_bank.sha
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_BANK_ODB) --out $(CHECKS_BUILD)/gfd_bank \
	  --simulator $(SCAN_BANK_SIMULATOR) --threads $(SCAN_THREADS)

# scan shift of the top, each bank's chains as long as its own check found them
$(STAMPS)/scan_check_top.sha: $(SCAN_BANK_OUT) FORCE
	@$(STAMP) $@ --var SIMULATOR=$(SCAN_TOP_SIMULATOR) $(SCAN_SCRIPTS) $(SCAN_TOP_ODB) $(SCAN_BANK_OUT)

$(SCAN_TOP_OUT): $(STAMPS)/scan_check_top.sha
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_TOP_ODB) --out $(CHECKS_BUILD)/gfd_top --banks $(SCAN_BANK_OUT) \
	  --simulator $(SCAN_TOP_SIMULATOR) --threads $(SCAN_THREADS)

# four-state run of the RTL in Icarus
$(STAMPS)/fourstate.sha: FORCE
	@$(STAMP) $@ $(FOURSTATE_FILES) $(FOURSTATE_RTL)

$(FOURSTATE_OUT): $(STAMPS)/fourstate.sha
	$(PYTHON) scripts/fourstate.py --out $(CHECKS_BUILD)/fourstate
