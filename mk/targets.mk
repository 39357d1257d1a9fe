# targets of the requirements that sign-off does not measure

OPENROAD          ?= openroad
TARGETS_BUILD     := $(BUILD)/targets
TARGETS_BANK_ODB  ?= $(BUILD)/gfd_bank/6_final.odb
# the requirements' 54% sizes the bank's outline, so it is judged on the placed
# bank, before the clock tree and hold repair add their cells
TARGETS_BANK_PLACED_ODB ?= $(BUILD)/gfd_bank/6_place.odb
TARGETS_TOP_ODB   ?= $(BUILD)/gfd_top/6_final.odb
TARGETS_BENCH_LOG ?= $(BUILD)/signoff/gfd_top/bench/run.test=latency.log
TARGETS_ODB        = $(OPENROAD) -no_init -no_splash -threads 1 -python -exit scripts/targets.py

# inputs of the negative tests, from bank-place and top-banks
NEGATIVE_BANK_ODB ?= $(BUILD)/gfd_bank/6_place.odb
NEGATIVE_TOP_ODB  ?= $(BUILD)/gfd_top/3_banks.odb

.PHONY: targets targets-bank targets-top targets-latency targets-negative

targets: targets-bank targets-top targets-latency

# one check into its log: name, command
# A run that crashes prints no verdict, so it gets a failing one here.
define target_check
$(2) > $(TARGETS_BUILD)/$(1).log 2>&1; code=$$?; cat $(TARGETS_BUILD)/$(1).log; \
if ! grep -q '^TARGET \(PASS\|FAIL\) $(1) ' $(TARGETS_BUILD)/$(1).log; then \
  echo "TARGET FAIL $(1) stopped with status $$code before its verdict"; code=1; \
fi; \
[ $$code -eq 0 ] || status=1
endef

# The databases and the log are checked as they stand and are not rebuilt
# from here, so bank-final, the top's flow and signoff-function-top come first.
targets-bank:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	$(call target_check,gfd_bank_utilization,$(TARGETS_ODB) utilization --odb $(TARGETS_BANK_PLACED_ODB) --design gfd_bank); \
	$(call target_check,gfd_bank_slvt,$(TARGETS_ODB) slvt --odb $(TARGETS_BANK_ODB) --design gfd_bank); \
	$(call target_check,gfd_bank_hold_buffers,$(TARGETS_ODB) hold --odb $(TARGETS_BANK_ODB) --design gfd_bank); \
	exit $$status

targets-top:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	$(call target_check,gfd_top_channels,$(TARGETS_ODB) channels --odb $(TARGETS_TOP_ODB) --design gfd_top); \
	$(call target_check,gfd_top_slvt,$(TARGETS_ODB) slvt --odb $(TARGETS_TOP_ODB) --design gfd_top); \
	$(call target_check,gfd_top_hold_buffers,$(TARGETS_ODB) hold --odb $(TARGETS_TOP_ODB) --design gfd_top); \
	exit $$status

targets-latency:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	$(call target_check,gfd_top_latency,$(PYTHON) scripts/targets.py latency --log $(TARGETS_BENCH_LOG)); \
	exit $$status

targets-negative:
	OPENROAD=$(OPENROAD) NEGATIVE_BANK_ODB=$(NEGATIVE_BANK_ODB) NEGATIVE_TOP_ODB=$(NEGATIVE_TOP_ODB) \
	  NEGATIVE_WORK=$(TARGETS_BUILD)/negative $(PYTHON) -m pytest -q -p no:cacheprovider tests/targets
