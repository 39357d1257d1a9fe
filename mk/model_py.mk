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
