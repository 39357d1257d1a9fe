# the test command of the README: everything CI runs on a landing

.PHONY: ci ci-checks early-bank early-top

# CI does not route, so the top reads views of the placed bank
ci:
	$(MAKE) ci-checks VIEW_STAGE=place

ci-checks: model-test trace-check bench-latency bench-negative bench-reset-apb bench-reset-apb-alone fourstate signoff-function bank-place bank-check early-bank bank-views early-top \
    top-banks targets-negative
	@echo "ci: all checks passed"

early-bank: $(BUILD)/gfd_bank/6_place.odb
	$(SIGNOFF) run signoff/gfd_bank.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/gfd_bank.early

# the bank's views let the early run judge the paths into and out of the banks
early-top: $(BUILD)/gfd_top/1_synth.v $(VIEW_LEF) $(VIEW_LIBS)
	$(SIGNOFF) run signoff/gfd_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/gfd_top/1_synth.v --out $(BUILD)/signoff/gfd_top.early
