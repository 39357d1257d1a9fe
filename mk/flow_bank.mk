# physical flow of the bank partition, through placement

OPENROAD     ?= openroad
YOSYS        ?= yosys
FLOW_THREADS ?= 8

BANK_BUILD   := $(BUILD)/gfd_bank
BANK_LOGS    := $(BANK_BUILD)/logs
BANK_REPORTS := $(BANK_BUILD)/reports
BANK_RTL     ?= rtl/bank/gfd_bank_pkg.sv $(filter-out rtl/bank/gfd_bank_pkg.sv,$(sort $(wildcard rtl/bank/*.sv))) \
                $(sort $(wildcard rtl/common/*.sv))
BANK_SDC     ?= constraints/gfd_bank.sdc
BANK_PARAMS  ?=

FLOW_COMMON  := flow/common/platform.tcl flow/common/load.tcl flow/common/checks.tcl \
                flow/common/rc.tcl flow/common/tracks.tcl
BANK_SETTINGS := flow/gfd_bank/settings.tcl $(FLOW_COMMON)

BANK_ENV = FLOW_DIR=flow BANK_BUILD=$(BANK_BUILD) THREADS=$(FLOW_THREADS) BANK_SDC=$(BANK_SDC) BANK_REPORTS=$(BANK_REPORTS)

# run one OpenROAD stage: script, input, output, log name
define bank_stage
	@mkdir -p $(BANK_LOGS) $(BANK_REPORTS)
	@echo "bank: $(4)"
	@$(BANK_ENV) BANK_IN=$(2) BANK_OUT=$(3).tmp $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(1) > $(BANK_LOGS)/$(4).log 2>&1 || { tail -n 40 $(BANK_LOGS)/$(4).log; rm -f $(3).tmp; exit 1; }
	@mv $(3).tmp $(3)
endef

.PHONY: bank-synth bank-floorplan bank-macros bank-pins bank-pdn bank-gpl bank-place bank-check bank-clean

bank-synth: $(BANK_BUILD)/1_synth.v
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb
bank-macros: $(BANK_BUILD)/3_macros.odb
bank-pins: $(BANK_BUILD)/4_pins.odb
bank-pdn: $(BANK_BUILD)/5_pdn.odb
bank-gpl: $(BANK_BUILD)/6_1_gpl.odb
bank-place: $(BANK_BUILD)/6_place.odb

# synthesis
$(STAMPS)/bank_synth.sha: FORCE
	@$(STAMP) $@ --var "PARAMS=$(BANK_PARAMS)" flow/synth/synth.tcl flow/common/platform.tcl $(BANK_RTL)

$(BANK_BUILD)/1_synth.v: $(STAMPS)/bank_synth.sha
	@mkdir -p $(BANK_LOGS) $(BANK_REPORTS)
	@echo "bank: synth"
	@FLOW_DIR=flow SYNTH_TOP=gfd_bank SYNTH_RTL="$(BANK_RTL)" SYNTH_PARAMS="$(BANK_PARAMS)" \
	  SYNTH_CLOCK_PS=1000 SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(BANK_REPORTS)/synth \
	  $(YOSYS) -c flow/synth/synth.tcl > $(BANK_LOGS)/synth.log 2>&1 || { tail -n 40 $(BANK_LOGS)/synth.log; exit 1; }
	@mv $@.tmp $@
	@cat $(BANK_REPORTS)/synth/synth_count.txt

# floorplan, scan flops
$(STAMPS)/bank_floorplan.sha: $(BANK_BUILD)/1_synth.v FORCE
	@$(STAMP) $@ flow/gfd_bank/floorplan.tcl $(BANK_SETTINGS) $(BANK_SDC) $(BANK_BUILD)/1_synth.v

$(BANK_BUILD)/2_floorplan.odb: $(STAMPS)/bank_floorplan.sha
	@mkdir -p $(BANK_LOGS)
	@echo "bank: floorplan"
	@$(BANK_ENV) BANK_NETLIST=$(BANK_BUILD)/1_synth.v BANK_OUT=$@.tmp $(OPENROAD) -no_init -no_splash \
	  -threads $(FLOW_THREADS) -exit flow/gfd_bank/floorplan.tcl > $(BANK_LOGS)/floorplan.log 2>&1 \
	  || { tail -n 40 $(BANK_LOGS)/floorplan.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# macros, keep-outs, taps
$(STAMPS)/bank_macros.sha: $(BANK_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/macros.tcl $(BANK_SETTINGS) $(BANK_BUILD)/2_floorplan.odb

$(BANK_BUILD)/3_macros.odb: $(STAMPS)/bank_macros.sha
	$(call bank_stage,flow/gfd_bank/macros.tcl,$(BANK_BUILD)/2_floorplan.odb,$@,macros)

# pins
$(STAMPS)/bank_pins.sha: $(BANK_BUILD)/3_macros.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/pins.tcl $(BANK_SETTINGS) $(BANK_BUILD)/3_macros.odb

$(BANK_BUILD)/4_pins.odb: $(STAMPS)/bank_pins.sha
	$(call bank_stage,flow/gfd_bank/pins.tcl,$(BANK_BUILD)/3_macros.odb,$@,pins)

# power grid
$(STAMPS)/bank_pdn.sha: $(BANK_BUILD)/4_pins.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/pdn.tcl $(BANK_SETTINGS) $(BANK_BUILD)/4_pins.odb

$(BANK_BUILD)/5_pdn.odb: $(STAMPS)/bank_pdn.sha
	$(call bank_stage,flow/gfd_bank/pdn.tcl,$(BANK_BUILD)/4_pins.odb,$@,pdn)

# global placement
$(STAMPS)/bank_gpl.sha: $(BANK_BUILD)/5_pdn.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/global_place.tcl $(BANK_SETTINGS) $(BANK_SDC) $(BANK_BUILD)/5_pdn.odb

$(BANK_BUILD)/6_1_gpl.odb: $(STAMPS)/bank_gpl.sha
	$(call bank_stage,flow/gfd_bank/global_place.tcl,$(BANK_BUILD)/5_pdn.odb,$@,global_place)

# scan stitching, repair, detailed placement
$(STAMPS)/bank_place.sha: $(BANK_BUILD)/6_1_gpl.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/place.tcl flow/gfd_bank/scan_stitch.tcl flow/gfd_bank/report.tcl \
	  $(BANK_SETTINGS) $(BANK_SDC) $(BANK_BUILD)/6_1_gpl.odb

$(BANK_BUILD)/6_place.odb: $(STAMPS)/bank_place.sha
	$(call bank_stage,flow/gfd_bank/place.tcl,$(BANK_BUILD)/6_1_gpl.odb,$@,place)
	@$(BANK_ENV) BANK_IN=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit flow/gfd_bank/report.tcl > $(BANK_LOGS)/report.log 2>&1 || { tail -n 40 $(BANK_LOGS)/report.log; exit 1; }
	@cat $(BANK_REPORTS)/summary.txt

# floorplan and scan targets of the placed bank
bank-check: $(BANK_BUILD)/6_place.odb
	$(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py \
	  --odb $< --settings flow/gfd_bank/settings.tcl

bank-clean:
	rm -rf $(BANK_BUILD)/*.odb $(BANK_BUILD)/1_synth.v $(BANK_LOGS) $(BANK_REPORTS) $(STAMPS)/bank_*.sha
