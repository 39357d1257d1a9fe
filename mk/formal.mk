# equivalence proofs of the top's surviving mutants, run outside ci

SBY             ?= sby
FORMAL_BUILD    := $(BUILD)/formal
FORMAL_RTL      := rtl/bank/gfd_bank_pkg.sv rtl/common/gfd_sync.sv rtl/common/gfd_reset_sync.sv \
                   rtl/top/gfd_apb_interface.sv rtl/top/gfd_config_control.sv
FORMAL_MUTANTS  := core_rdata_bit_on_table_write core_error_decode_every_state
FORMAL_NEGATIVE := negative_core_error_inverted

# empty runs the default tasks of each sby file
FORMAL_TASKS    ?=

.PHONY: mutant-proofs mutant-proofs-negative formal-tools

formal-tools:
	@for tool in $(SBY) yosys yosys-abc yosys-smtbmc patch; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "mutant proofs: $$tool not found"; exit 1; }; \
	done

# the mutated controller is renamed so that both copies elaborate side by side
formal-copy-%: formal-tools
	rm -rf $(FORMAL_BUILD)/$*
	mkdir -p $(FORMAL_BUILD)/$*
	cp $(FORMAL_RTL) formal/config_miter.sv formal/mutants/$*.sby $(FORMAL_BUILD)/$*/
	patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- --output=- \
	  rtl/top/gfd_config_control.sv formal/mutants/$*.patch > $(FORMAL_BUILD)/$*/$*.sv
	sed -i 's/^module gfd_config_control\b/module gfd_config_control_mutant/' $(FORMAL_BUILD)/$*/$*.sv
	grep -q '^module gfd_config_control_mutant\b' $(FORMAL_BUILD)/$*/$*.sv

mutant-proofs: $(FORMAL_MUTANTS:%=formal-copy-%)
	SBY=$(SBY) TASKS='$(FORMAL_TASKS)' formal/run_proofs.sh pass $(FORMAL_BUILD) $(FORMAL_MUTANTS)

# the negative patch changes what APB reads return, so each of its proofs must find a counterexample
mutant-proofs-negative: formal-copy-$(FORMAL_NEGATIVE)
	SBY=$(SBY) TASKS='$(FORMAL_TASKS)' formal/run_proofs.sh fail $(FORMAL_BUILD) $(FORMAL_NEGATIVE)
