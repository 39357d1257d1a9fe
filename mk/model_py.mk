.PHONY: model-test trace-check
test: model-test

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# bench runs with +trace, each log checked against the reference model

VERILATOR      ?= verilator
TRACE_THREADS  ?= 4
TRACE_SEED     ?= 1
TRACE_PERIOD   ?= 1
TRACE_DIR      := $(BUILD)/trace
TRACE_DESIGN   := designs/gfd_top.json
TRACE_CHECKER  := model/check_trace.py model/gfd_model.py

# the kit's fakeram ORs each write into the word and its clock gate is a UDP, so the bench runs on these
TRACE_STANDINS := tests/cases/fakeram_256x64_sim.sv tests/cases/fakeram_256x128_sim.sv tests/cases/icg_cell_sim.sv

trace_design = $(shell $(PYTHON) -c "import json; design = json.load(open('$(TRACE_DESIGN)')); print($(1))")
TRACE_SOURCES := $(call trace_design,*(design['files'] + design['bench']['files']))
TRACE_TOP     := $(call trace_design,design['bench']['top'])
TRACE_RUNS    := $(call trace_design,*(arg.removeprefix('+test=') for arg in design['bench']['plusargs']))
TRACE_BENCH   := $(TRACE_DIR)/obj/$(TRACE_TOP)

# The C++ of the bench is compiled without optimization. At Verilator's default (-Os) the build alone takes
# about eight minutes on four threads, while the twelve runs are only four times slower without it.
TRACE_CXX_OPT ?= -O0
TRACE_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TRACE_THREADS) -O1 \
                 -MAKEFLAGS "OPT_FAST=$(TRACE_CXX_OPT) OPT_SLOW=$(TRACE_CXX_OPT) OPT_GLOBAL=$(TRACE_CXX_OPT)"

$(STAMPS)/trace_bench.sha: FORCE
	@$(STAMP) $@ --var 'FLAGS=$(TRACE_FLAGS) --top-module $(TRACE_TOP)' $(TRACE_STANDINS) $(TRACE_SOURCES)

$(TRACE_BENCH): $(STAMPS)/trace_bench.sha
	@mkdir -p $(TRACE_DIR)
	@echo "trace: verilating $(TRACE_TOP)"
	@$(VERILATOR) $(TRACE_FLAGS) --top-module $(TRACE_TOP) --Mdir $(TRACE_DIR)/obj -o $(TRACE_TOP) \
	  $(TRACE_STANDINS) $(TRACE_SOURCES) > $(TRACE_DIR)/build.log 2>&1 || { tail -n 40 $(TRACE_DIR)/build.log; exit 1; }

$(STAMPS)/trace_runs.sha: $(TRACE_BENCH) FORCE
	@$(STAMP) $@ --var "RUNS=$(TRACE_RUNS) +verilator+seed+$(TRACE_SEED) +period_ns=$(TRACE_PERIOD)" \
	  $(STAMPS)/trace_bench.sha $(TRACE_CHECKER)

# a verdict file holds: bench exit status, checker exit status, last BENCH line, trace check line
$(TRACE_DIR)/%.verdict: $(STAMPS)/trace_runs.sha
	@$(TRACE_BENCH) +verilator+seed+$(TRACE_SEED) +test=$* +trace +period_ns=$(TRACE_PERIOD) \
	  > $(TRACE_DIR)/$*.log 2>&1; bench=$$?; \
	$(PYTHON) model/check_trace.py < $(TRACE_DIR)/$*.log > $(TRACE_DIR)/$*.check 2>&1; checker=$$?; \
	verdict=$$(grep '^BENCH ' $(TRACE_DIR)/$*.log | tail -n 1); \
	summary=$$(grep '^trace check:' $(TRACE_DIR)/$*.check | tail -n 1); \
	printf '%s\n' "$$bench" "$$checker" "$${verdict:-no BENCH line}" "$${summary:-no trace check line}" > $@.tmp
	@mv $@.tmp $@

trace-check: $(TRACE_RUNS:%=$(TRACE_DIR)/%.verdict)
	@failed=0; \
	for run in $(TRACE_RUNS); do \
	  { read bench; read checker; read verdict; read summary; } < $(TRACE_DIR)/$$run.verdict; \
	  printf '%-13s %-40s %s\n' "$$run" "$$verdict" "$$summary"; \
	  if [ "$$bench" != 0 ] || [ "$$checker" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); \
	    grep -m 5 '^mismatch' $(TRACE_DIR)/$$run.check | sed 's/^/    /'; \
	    grep -m 5 '^ERROR' $(TRACE_DIR)/$$run.log | sed 's/^/    /'; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "trace-check: $$failed of $(words $(TRACE_RUNS)) runs failed, logs in $(TRACE_DIR)"; exit 1; fi; \
	echo "trace-check: all $(words $(TRACE_RUNS)) runs passed"

# bench figures: the latency run and the throughput runs, each from a fixed seed, into tables

BENCH_DIR           := $(BUILD)/bench
BENCH_SEED          ?= 1
BENCH_LATENCY_LIMIT ?= 12
BENCH_TABLE         := $(PYTHON) tb/bench_table.py
BENCH_NEGATIVE      := $(BENCH_DIR)/negative

BENCH_ARGS_latency               := +test=latency
BENCH_ARGS_workload              := +test=workload
BENCH_ARGS_workload_rotating     := +test=workload +banks=rotating
BENCH_ARGS_workload_random_banks := +test=workload +banks=random
BENCH_ARGS_workload_independent  := +test=workload +banks=paired +ownership=independent
BENCH_ARGS_workload_spaced       := +test=workload +banks=paired +ownership=spaced
BENCH_ARGS_random                := +test=random
BENCH_ARGS_core_reset_apb        := +test=core_reset_apb
BENCH_THROUGHPUT := workload workload_rotating workload_random_banks workload_independent workload_spaced random

bench_command = $(TRACE_TOP) $(BENCH_ARGS_$(1)) +verilator+seed+$(BENCH_SEED) +period_ns=$(TRACE_PERIOD)

.PHONY: bench-latency bench-throughput bench-negative bench-reset-apb bench-reset-apb-alone
.PRECIOUS: $(BENCH_DIR)/%.log

$(STAMPS)/bench_runs.sha: $(TRACE_BENCH) FORCE
	@$(STAMP) $@ --var "SEED=$(BENCH_SEED) PERIOD=$(TRACE_PERIOD)" $(STAMPS)/trace_bench.sha

$(BENCH_DIR)/%.log: $(STAMPS)/bench_runs.sha
	@mkdir -p $(BENCH_DIR)
	@[ -n "$(BENCH_ARGS_$*)" ] || { echo "bench: no run named $*"; exit 1; }
	@echo "bench: $(call bench_command,$*)"
	@$(TRACE_BENCH) $(BENCH_ARGS_$*) +verilator+seed+$(BENCH_SEED) +period_ns=$(TRACE_PERIOD) > $@.tmp 2>&1 \
	  || { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@

bench-latency: $(BENCH_DIR)/latency.log
	@$(BENCH_TABLE) latency-table --log $< --csv $(BENCH_DIR)/latency.csv --rst $(BENCH_DIR)/latency.rst \
	  --run "$(BENCH_ARGS_latency) +verilator+seed+$(BENCH_SEED)" --command "make bench-latency"
	@$(BENCH_TABLE) latency-check --csv $(BENCH_DIR)/latency.csv --limit $(BENCH_LATENCY_LIMIT)

bench-throughput: $(BENCH_THROUGHPUT:%=$(BENCH_DIR)/%.log)
	@$(BENCH_TABLE) throughput-table --csv $(BENCH_DIR)/throughput.csv --rst $(BENCH_DIR)/throughput.rst \
	  --command "make bench-throughput" \
	  --run "workload|$(BENCH_ARGS_workload) +verilator+seed+$(BENCH_SEED)|requests_per_kcycle|4000|$(BENCH_DIR)/workload.log" \
	  --run "workload, rotating banks|$(BENCH_ARGS_workload_rotating) +verilator+seed+$(BENCH_SEED)|rotation_requests_per_kcycle||$(BENCH_DIR)/workload_rotating.log" \
	  --run "workload, random banks|$(BENCH_ARGS_workload_random_banks) +verilator+seed+$(BENCH_SEED)|random_bank_requests_per_kcycle||$(BENCH_DIR)/workload_random_banks.log" \
	  --run "workload, independent reads for ownership|$(BENCH_ARGS_workload_independent) +verilator+seed+$(BENCH_SEED)|independent_ownership_requests_per_kcycle||$(BENCH_DIR)/workload_independent.log" \
	  --run "workload, spaced reads for ownership|$(BENCH_ARGS_workload_spaced) +verilator+seed+$(BENCH_SEED)|spaced_ownership_requests_per_kcycle||$(BENCH_DIR)/workload_spaced.log" \
	  --run "random|$(BENCH_ARGS_random) +verilator+seed+$(BENCH_SEED)|random_requests_per_kcycle||$(BENCH_DIR)/random.log"

# negative runs
# The latency check must fail on the good table with a limit of 9 cycles, and
# with bank 5's row taken out. The throughput table must fail on a log that
# lacks its figure.
bench-negative: bench-latency
	@mkdir -p $(BENCH_NEGATIVE)
	@grep -v '^5,' $(BENCH_DIR)/latency.csv > $(BENCH_NEGATIVE)/latency_without_bank5.csv
	@! $(BENCH_TABLE) latency-check --csv $(BENCH_DIR)/latency.csv --limit 9 > $(BENCH_NEGATIVE)/limit.log 2>&1 \
	  || { cat $(BENCH_NEGATIVE)/limit.log; echo "bench-negative: the latency check passed with a limit of 9 cycles"; exit 1; }
	@grep -q '^fault: bank 0 result takes 10 cycles, over 9$$' $(BENCH_NEGATIVE)/limit.log \
	  || { cat $(BENCH_NEGATIVE)/limit.log; echo "bench-negative: a limit of 9 cycles failed for another reason"; exit 1; }
	@! $(BENCH_TABLE) latency-check --csv $(BENCH_NEGATIVE)/latency_without_bank5.csv --limit $(BENCH_LATENCY_LIMIT) \
	  > $(BENCH_NEGATIVE)/missing.log 2>&1 \
	  || { cat $(BENCH_NEGATIVE)/missing.log; echo "bench-negative: the latency check passed without bank 5"; exit 1; }
	@grep -q '^fault: bank 5 is missing from the table$$' $(BENCH_NEGATIVE)/missing.log \
	  || { cat $(BENCH_NEGATIVE)/missing.log; echo "bench-negative: the table without bank 5 failed for another reason"; exit 1; }
	@! $(BENCH_TABLE) throughput-table --csv $(BENCH_NEGATIVE)/throughput.csv \
	  --run "workload|$(BENCH_ARGS_latency)|requests_per_kcycle|4000|$(BENCH_DIR)/latency.log" > $(BENCH_NEGATIVE)/figure.log 2>&1 \
	  || { cat $(BENCH_NEGATIVE)/figure.log; echo "bench-negative: the throughput table took a log without its figure"; exit 1; }
	@grep -q 'no FIGURE requests_per_kcycle$$' $(BENCH_NEGATIVE)/figure.log \
	  || { cat $(BENCH_NEGATIVE)/figure.log; echo "bench-negative: the log without a figure failed for another reason"; exit 1; }
	@for log in limit missing figure; do grep -m 1 -E '^fault|no FIGURE' $(BENCH_NEGATIVE)/$$log.log; done
	@echo "bench-negative: the latency check and the throughput table fail on their bad inputs"

# core resets swept across an APB handshake
# The sign-off bench list is full at twelve runs, so this run stands on its
# own, in make ci and as a step of make signoff.
bench-reset-apb: $(STAMPS)/bench_runs.sha
	@mkdir -p $(BENCH_DIR)
	@echo "bench: $(call bench_command,core_reset_apb)"
	@$(TRACE_BENCH) $(BENCH_ARGS_core_reset_apb) +verilator+seed+$(BENCH_SEED) +period_ns=$(TRACE_PERIOD) \
	  > $(BENCH_DIR)/core_reset_apb.log 2>&1; \
	verdict=$$(grep '^BENCH ' $(BENCH_DIR)/core_reset_apb.log | tail -n 1); \
	grep -m 5 '^ERROR' $(BENCH_DIR)/core_reset_apb.log; \
	echo "$${verdict:-no BENCH line}"; \
	[ "$$verdict" = "BENCH PASS" ]

# APB resets alone swept across grant-table reads and the core's drain
# Each run at each clk period has its own log. The bench is built once and
# +period_ns sets clk, with pclk at 10 ns. The runs go four at a time.
BENCH_RESET_PERIODS ?= 1 1.25 2 5 10
BENCH_RESET_RUNS    := apb_reset_drain apb_reset_sweep
BENCH_RESET_DIR     := $(BENCH_DIR)/apb_reset
BENCH_RESET_CASES   := $(foreach run,$(BENCH_RESET_RUNS),$(foreach period,$(BENCH_RESET_PERIODS),$(run)-$(period)))

reset_run    = $(firstword $(subst -, ,$(1)))
reset_period = $(lastword $(subst -, ,$(1)))

.PHONY: bench-reset-apb-alone-runs

$(STAMPS)/bench_reset_runs.sha: $(TRACE_BENCH) FORCE
	@$(STAMP) $@ --var "SEED=$(BENCH_SEED)" $(STAMPS)/trace_bench.sha

# a verdict file holds: bench exit status, last BENCH line
$(BENCH_RESET_DIR)/%.verdict: $(STAMPS)/bench_reset_runs.sha
	@mkdir -p $(BENCH_RESET_DIR)
	@echo "bench: $(TRACE_TOP) +test=$(call reset_run,$*) +verilator+seed+$(BENCH_SEED) +period_ns=$(call reset_period,$*)"
	@$(TRACE_BENCH) +test=$(call reset_run,$*) +verilator+seed+$(BENCH_SEED) +period_ns=$(call reset_period,$*) \
	  > $(BENCH_RESET_DIR)/$*.log 2>&1; bench=$$?; \
	verdict=$$(grep '^BENCH ' $(BENCH_RESET_DIR)/$*.log | tail -n 1); \
	printf '%s\n' "$$bench" "$${verdict:-no BENCH line}" > $@.tmp
	@mv $@.tmp $@

bench-reset-apb-alone-runs: $(BENCH_RESET_CASES:%=$(BENCH_RESET_DIR)/%.verdict)

bench-reset-apb-alone: $(TRACE_BENCH)
	@$(MAKE) --no-print-directory -j $(TRACE_THREADS) bench-reset-apb-alone-runs
	@failed=0; \
	for case in $(BENCH_RESET_CASES); do \
	  { read bench; read verdict; } < $(BENCH_RESET_DIR)/$$case.verdict; \
	  printf '%-16s clk %-5s ns  %s\n' "$${case%-*}" "$${case##*-}" "$$verdict"; \
	  if [ "$$bench" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); \
	    grep -m 3 '^ERROR' $(BENCH_RESET_DIR)/$$case.log | sed 's/^/    /'; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-reset-apb-alone: $$failed of $(words $(BENCH_RESET_CASES)) runs failed, logs in $(BENCH_RESET_DIR)"; exit 1; fi; \
	echo "bench-reset-apb-alone: all $(words $(BENCH_RESET_CASES)) runs passed"
