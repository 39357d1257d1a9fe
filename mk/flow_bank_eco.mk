# engineering change on the routed bank: last setup and hold repair, routed incrementally

.PHONY: bank-eco

bank-eco: $(BANK_BUILD)/9_eco.odb

$(STAMPS)/bank_eco.sha: $(BANK_BUILD)/9_route.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/eco.tcl flow/common/eco.tcl $(BANK_SETTINGS) $(BANK_SDC) $(BANK_BUILD)/9_route.odb

# the stage also writes the parasitics before and after the change (eco_before.spef,
# eco_after.spef) and its slack and cell counts (eco_summary.txt). status 3 means that
# detailed route stopped in pin access on a net that the change did not touch: the
# net is listed in eco_stuck_nets.txt and the stage runs again with it rerouted.
$(BANK_BUILD)/9_eco.odb: $(STAMPS)/bank_eco.sha
	@mkdir -p $(BANK_LOGS) $(BANK_REPORTS)
	@echo "bank: eco"
	@rm -f $(BANK_REPORTS)/eco_stuck_nets.txt $(BANK_LOGS)/eco_attempt_*.log
	@for attempt in 1 2 3; do \
	  $(BANK_ENV) BANK_IN=$(BANK_BUILD)/9_route.odb BANK_OUT=$@.tmp $(OPENROAD) -no_init -no_splash \
	    -threads $(FLOW_THREADS) -exit flow/gfd_bank/eco.tcl > $(BANK_LOGS)/eco.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; \
	  mv $(BANK_LOGS)/eco.log $(BANK_LOGS)/eco_attempt_$$attempt.log; \
	  echo "bank: eco stopped in pin access on $$(tail -n 1 $(BANK_REPORTS)/eco_stuck_nets.txt)"; \
	done; \
	if [ $$status -ne 0 ]; then tail -n 40 $$(ls -t $(BANK_LOGS)/eco*.log | head -n 1); rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@
	@cat $(BANK_REPORTS)/eco_summary.txt
