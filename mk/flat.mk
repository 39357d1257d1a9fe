# flat timing and clock insertion across the top and its eight banks

OPENROAD       ?= openroad
STA            ?= sta
FLAT_THREADS   ?= 2
FLAT_BUILD     := $(BUILD)/flat
FLAT_SDC       ?= constraints/gfd_top.sdc
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= ss ff
FLAT_SCRIPTS   := scripts/flat_timing.tcl scripts/flat_budgets.tcl scripts/clock_tree.tcl flow/common/platform.tcl

# FLAT_TOP_STAGE=place reads the placed top with estimated parasitics and an
# ideal top clock, until the top is routed
FLAT_TOP_STAGE ?= final
ifeq ($(filter place final,$(FLAT_TOP_STAGE)),)
$(error FLAT_TOP_STAGE is $(FLAT_TOP_STAGE), not place or final)
endif
FLAT_RUN       := $(FLAT_BUILD)/$(FLAT_TOP_STAGE)

FLAT_BANK_ODB     ?= $(BUILD)/gfd_bank/6_final.odb
FLAT_BANK_NETLIST ?= $(BUILD)/gfd_bank/6_final.v
FLAT_BANK_SPEF    ?= $(BUILD)/gfd_bank/6_final.spef
ifeq ($(FLAT_TOP_STAGE),place)
FLAT_TOP_ODB      ?= $(BUILD)/gfd_top/6_place.odb
FLAT_TOP_NETLIST  ?= $(BUILD)/gfd_top/6_place.v
FLAT_TOP_SPEF     ?= $(FLAT_RUN)/gfd_top.spef
FLAT_TOP_CLOCK    := ideal
else
FLAT_TOP_ODB      ?= $(BUILD)/gfd_top/6_final.odb
FLAT_TOP_NETLIST  ?= $(BUILD)/gfd_top/6_final.v
FLAT_TOP_SPEF     ?= $(BUILD)/gfd_top/6_final.spef
FLAT_TOP_CLOCK    := propagated
endif

# The bank's flow and the top's placement write no netlist, so a missing
# netlist is written here from its database.
FLAT_TOP_VERILOG  := $(if $(wildcard $(FLAT_TOP_NETLIST)),$(FLAT_TOP_NETLIST),$(FLAT_RUN)/gfd_top.v)
FLAT_BANK_VERILOG := $(if $(wildcard $(FLAT_BANK_NETLIST)),$(FLAT_BANK_NETLIST),$(FLAT_RUN)/gfd_bank.v)

FLAT_TIMING_OUT := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/timing_$(mode)_$(corner).txt))
FLAT_CLOCK_OUT  := $(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/clock_$(corner).txt)

# the bank's port budgets, from its hand-off constraints of each mode, and
# the figures that each timing session writes at the bank pins
FLAT_BANK_VIEWS   ?= $(BUILD)/gfd_bank/views
FLAT_BUDGET_SDCS  := $(foreach mode,$(FLAT_MODES),$(FLAT_BANK_VIEWS)/gfd_bank_$(mode).sdc)
FLAT_BUDGET_FILES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/budget_figures_$(mode)_$(corner).txt))
FLAT_BUDGETS_OUT  := $(FLAT_RUN)/budgets.txt

FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_VERILOG) FLAT_BANK_NETLIST=$(FLAT_BANK_VERILOG) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_SDC=$(FLAT_SDC) FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK)

.PHONY: flat-timing clock-tree flat-negative

# both verdicts are given before either fails the target
flat-timing: $(FLAT_TIMING_OUT) $(FLAT_BUDGETS_OUT)
	@status=0; \
	( $(call flat_verdict,FLAT,$(FLAT_TIMING_OUT)) ) || status=1; \
	grep -E '^overrun ' $(FLAT_BUDGETS_OUT) | head -n 20; \
	echo "$(FLAT_BUDGETS_OUT): $$(tail -n 1 $(FLAT_BUDGETS_OUT))"; \
	tail -n 1 $(FLAT_BUDGETS_OUT) | grep -qx "BUDGETS PASS" || { echo "BUDGETS FAIL"; status=1; }; \
	exit $$status

clock-tree: $(FLAT_CLOCK_OUT)
	@$(call flat_verdict,CLOCK,$^)

# verdict of several sessions: kind, summaries
define flat_verdict
for file in $(2); do echo "$$file: $$(tail -n 1 $$file)"; done; \
if grep -L -x "$(1) PASS" $(2) | grep -q .; then echo "$(1) FAIL"; exit 1; fi; \
echo "$(1) PASS"
endef

# one sta session: check, mode, corner, summary, log, extra environment,
# budget figures
# A session that ends without a verdict has crashed or stopped on an error.
define flat_session
	@mkdir -p $(dir $(5))
	@rm -f $(4)
	@echo "flat: $(1) $(2) $(3)"
	@$(FLAT_ENV) $(6) FLAT_CHECK=$(1) SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) FLAT_SUMMARY=$(4) \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(5) 2>&1; \
	  if ! tail -n 1 $(4) 2>/dev/null | grep -Eqx '(FLAT|CLOCK) (PASS|FAIL)'; then \
	    tail -n 30 $(5); rm -f $(4); exit 1; fi
	@if [ -n "$(7)" ] && [ "$$(tail -n 1 $(7) 2>/dev/null)" != end ]; then \
	  tail -n 30 $(5); echo "flat: no budget figures in $(7)"; rm -f $(4); exit 1; fi
	@grep -E '^(fail|session_s|peak_memory_mb)' $(4) || true
endef

# netlist of a database, without fill, decap and taps, which have no logic
define flat_netlist_script
read_db $(1)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(2)
endef

# Parasitics of the placed top. A clock net is estimated only once its clock
# is propagated, so the SDC is read as after the tree.
define flat_estimate_script
source flow/common/load.tcl
read_db $(1)
read_timing SS
set ::clock_tree_built 1
read_sdc $(FLAT_SDC)
source flow/common/rc.tcl
estimate_parasitics -placement -spef_file $(2)
endef

# run an OpenROAD script held in a variable: script text, output, log
# make expands the whole recipe before running it, so the folder for the
# script is made during the expansion too
define flat_openroad
	$(shell mkdir -p $(FLAT_RUN)/logs)$(file >$(2).tcl,$(1))
	@$(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(2).tcl > $(3) 2>&1 \
	  || { tail -n 30 $(3); rm -f $(2).tmp; exit 1; }
	@mv $(2).tmp $(2)
	@rm -f $(2).tcl
endef

# netlists and stand-in parasitics
# the databases are read as they stand and are not rebuilt from here
$(STAMPS)/flat_$(FLAT_TOP_STAGE)_top_netlist.sha: FORCE
	@$(STAMP) $@ mk/flat.mk $(FLAT_TOP_ODB)

$(STAMPS)/flat_$(FLAT_TOP_STAGE)_bank_netlist.sha: FORCE
	@$(STAMP) $@ mk/flat.mk $(FLAT_BANK_ODB)

$(STAMPS)/flat_$(FLAT_TOP_STAGE)_top_spef.sha: FORCE
	@$(STAMP) $@ mk/flat.mk $(FLAT_TOP_ODB) $(FLAT_SDC) flow/common/load.tcl flow/common/platform.tcl flow/common/rc.tcl

$(FLAT_RUN)/gfd_top.v: $(STAMPS)/flat_$(FLAT_TOP_STAGE)_top_netlist.sha
	@echo "flat: netlist of $(FLAT_TOP_ODB)"
	$(call flat_openroad,$(call flat_netlist_script,$(FLAT_TOP_ODB),$@.tmp),$@,$(FLAT_RUN)/logs/top_netlist.log)

$(FLAT_RUN)/gfd_bank.v: $(STAMPS)/flat_$(FLAT_TOP_STAGE)_bank_netlist.sha
	@echo "flat: netlist of $(FLAT_BANK_ODB)"
	$(call flat_openroad,$(call flat_netlist_script,$(FLAT_BANK_ODB),$@.tmp),$@,$(FLAT_RUN)/logs/bank_netlist.log)

$(FLAT_RUN)/gfd_top.spef: $(STAMPS)/flat_$(FLAT_TOP_STAGE)_top_spef.sha
	@echo "flat: estimated parasitics of $(FLAT_TOP_ODB)"
	$(call flat_openroad,$(call flat_estimate_script,$(FLAT_TOP_ODB),$@.tmp),$@,$(FLAT_RUN)/logs/top_spef.log)

# sessions
$(STAMPS)/flat_$(FLAT_TOP_STAGE).sha: $(FLAT_TOP_VERILOG) $(FLAT_BANK_VERILOG) $(FLAT_TOP_SPEF) $(FLAT_BUDGET_SDCS) FORCE
	@$(STAMP) $@ --var TOP_CLOCK=$(FLAT_TOP_CLOCK) $(FLAT_SCRIPTS) $(FLAT_SDC) $(FLAT_TOP_VERILOG) \
	  $(FLAT_BANK_VERILOG) $(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF) $(FLAT_BUDGET_SDCS)

# budget figures of a timing session: mode, mode and corner
flat_budget_env = FLAT_BUDGET_SDC=$(FLAT_BANK_VIEWS)/gfd_bank_$(1).sdc FLAT_BUDGET_OUT=$(FLAT_RUN)/budget_figures_$(2).txt

$(FLAT_RUN)/timing_%.txt: $(STAMPS)/flat_$(FLAT_TOP_STAGE).sha
	@rm -f $(FLAT_RUN)/budget_figures_$*.txt
	$(call flat_session,timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,$(FLAT_RUN)/logs/timing_$*.log,$(call flat_budget_env,$(word 1,$(subst _, ,$*)),$*),$(FLAT_RUN)/budget_figures_$*.txt)

# the table: budgets of each mode, figures, output
# It is written whatever its verdict, which flat-timing reads.
define flat_budget_table
	@rm -f $(3).tmp
	@$(PYTHON) scripts/flat_budgets.py $(1) --figures $(2) --out $(3).tmp > /dev/null || true
	@tail -n 1 $(3).tmp 2>/dev/null | grep -Eqx 'BUDGETS (PASS|FAIL)' || { echo "flat: no budget table $(3)"; exit 1; }
	@mv $(3).tmp $(3)
endef

$(FLAT_BUDGETS_OUT): $(FLAT_TIMING_OUT) scripts/flat_budgets.py
	$(call flat_budget_table,$(foreach mode,$(FLAT_MODES),--budgets $(mode)=$(FLAT_BANK_VIEWS)/gfd_bank_$(mode).sdc),$(FLAT_BUDGET_FILES),$@)

$(FLAT_RUN)/clock_%.txt: $(STAMPS)/flat_$(FLAT_TOP_STAGE).sha
	$(call flat_session,clock,func,$*,$@,$(FLAT_RUN)/logs/clock_$*.log)

# negative runs
# Each check must fail on a bad input in a way that it does not on the good
# one, whose verdict may fail for other reasons while the design is open. A
# 300 ps clock must fail setup from the top into the banks, 1 pF more on
# the clock leaf of one SRAM in the bank parasitics must fail insertion or
# skew, and a budget of 100 ps for the slot_block inputs must be overrun.
FLAT_NEGATIVE_MODE ?= func
FLAT_NEGATIVE      := $(FLAT_RUN)/negative
FLAT_GOOD_TIMING   := $(FLAT_RUN)/timing_$(FLAT_NEGATIVE_MODE)_ss.txt
FLAT_GOOD_CLOCK    := $(FLAT_RUN)/clock_ss.txt

$(FLAT_NEGATIVE)/tight_period.sdc: $(FLAT_SDC)
	@mkdir -p $(dir $@)
	sed 's/^\(create_clock -name clk -period\) \$$clk_period /\1 300 /' $< > $@.tmp
	@grep -q '^create_clock -name clk -period 300 ' $@.tmp || { echo "flat: no clk period found in $<"; exit 1; }
	@mv $@.tmp $@

$(FLAT_NEGATIVE)/bank_clock_load.spef: $(FLAT_BANK_SPEF) tests/flat/raise_clock_cap.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/flat/raise_clock_cap.py $< $@.tmp
	@mv $@.tmp $@

$(FLAT_NEGATIVE)/timing.txt: $(FLAT_NEGATIVE)/tight_period.sdc $(STAMPS)/flat_$(FLAT_TOP_STAGE).sha
	$(call flat_session,timing,$(FLAT_NEGATIVE_MODE),ss,$@,$(FLAT_NEGATIVE)/timing.log,FLAT_SDC=$<)

$(FLAT_NEGATIVE)/clock.txt: $(FLAT_NEGATIVE)/bank_clock_load.spef $(STAMPS)/flat_$(FLAT_TOP_STAGE).sha
	$(call flat_session,clock,func,ss,$@,$(FLAT_NEGATIVE)/clock.log,FLAT_BANK_SPEF=$<)

FLAT_TIGHT_MODE := $(firstword $(FLAT_MODES))

$(FLAT_NEGATIVE)/gfd_bank_$(FLAT_TIGHT_MODE).sdc: $(FLAT_BANK_VIEWS)/gfd_bank_$(FLAT_TIGHT_MODE).sdc tests/flat/tighten_budget.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/flat/tighten_budget.py $< $@.tmp --group slot_block --max-ps 100
	@mv $@.tmp $@

$(FLAT_NEGATIVE)/budgets.txt: $(FLAT_NEGATIVE)/gfd_bank_$(FLAT_TIGHT_MODE).sdc $(FLAT_TIMING_OUT) scripts/flat_budgets.py
	$(call flat_budget_table,$(foreach mode,$(FLAT_MODES),--budgets $(mode)=$(if $(filter $(FLAT_TIGHT_MODE),$(mode)),$<,$(FLAT_BANK_VIEWS)/gfd_bank_$(mode).sdc)),$(FLAT_BUDGET_FILES),$@)

# the budget part alone needs no session of its own
.PHONY: flat-budgets-negative
flat-budgets-negative: $(FLAT_BUDGETS_OUT) $(FLAT_NEGATIVE)/budgets.txt
	@! grep -Eq '^overrun $(FLAT_TIGHT_MODE) setup u_bank[0-9]/slot_block\[' $(FLAT_BUDGETS_OUT) \
	  || { echo "flat-negative: the good budgets are overrun on slot_block too, so the tight one shows nothing"; exit 1; }
	@grep -Eq '^overrun $(FLAT_TIGHT_MODE) setup u_bank[0-9]/slot_block\[' $(FLAT_NEGATIVE)/budgets.txt \
	  && tail -n 1 $(FLAT_NEGATIVE)/budgets.txt | grep -qx "BUDGETS FAIL" \
	  || { echo "flat-negative: the budget check did not fail on a 100 ps budget for slot_block"; exit 1; }
	@grep -E '^overrun' $(FLAT_NEGATIVE)/budgets.txt | head -n 3
	@tail -n 1 $(FLAT_NEGATIVE)/budgets.txt
	@echo "flat-negative: the budget check fails on the tight budget where the good one does not"

flat-negative: $(FLAT_GOOD_TIMING) $(FLAT_NEGATIVE)/timing.txt $(FLAT_GOOD_CLOCK) $(FLAT_NEGATIVE)/clock.txt \
    flat-budgets-negative
	@! grep -q '^fail: setup top_to_bank ' $(FLAT_GOOD_TIMING) \
	  || { echo "flat-negative: the good input fails setup from the top into the banks too, so the bad one shows nothing"; exit 1; }
	@grep -q '^fail: setup top_to_bank ' $(FLAT_NEGATIVE)/timing.txt \
	  || { echo "flat-negative: flat timing did not fail setup from the top into the banks with a 300 ps clock"; exit 1; }
	@! grep -Eq '^fail: (insertion delay|skew) ' $(FLAT_GOOD_CLOCK) \
	  || { echo "flat-negative: the good input fails insertion or skew too, so the bad one shows nothing"; exit 1; }
	@grep -Eq '^fail: (insertion delay|skew) ' $(FLAT_NEGATIVE)/clock.txt \
	  || { echo "flat-negative: the clock check did not fail insertion or skew with the loaded clock leaf"; exit 1; }
	@grep -E '^(setup_wns_ps|setup_top_to_bank|fail)' $(FLAT_NEGATIVE)/timing.txt
	@grep -E '^(insertion_max_ps|skew_ps|fail)' $(FLAT_NEGATIVE)/clock.txt
	@echo "flat-negative: all three checks fail on their bad input where the good input does not"
