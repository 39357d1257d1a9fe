# physical flow of the bank partition, from synthesis to GDS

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
BANK_SETTINGS := flow/gfd_bank/settings.tcl flow/gfd_bank/macro_row.tcl $(FLOW_COMMON)

BANK_ENV = FLOW_DIR=flow BANK_BUILD=$(BANK_BUILD) THREADS=$(FLOW_THREADS) BANK_SDC=$(BANK_SDC) BANK_REPORTS=$(BANK_REPORTS) \
           QT_QPA_PLATFORM=offscreen

# run one OpenROAD stage: script, input, output, log name
define bank_stage
	@mkdir -p $(BANK_LOGS) $(BANK_REPORTS)
	@echo "bank: $(4)"
	@$(BANK_ENV) BANK_IN=$(2) BANK_OUT=$(3).tmp $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(1) > $(BANK_LOGS)/$(4).log 2>&1 || { tail -n 40 $(BANK_LOGS)/$(4).log; rm -f $(3).tmp; exit 1; }
	@mv $(3).tmp $(3)
endef

# reports of a stage, one session a corner, and its picture: stage, database, extra environment
define bank_report_rules
$(STAMPS)/bank_report_$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ flow/gfd_bank/report.tcl $$(BANK_SETTINGS) $$(BANK_SDC) $(2)

$(BANK_REPORTS)/$(1)_ss/summary.txt: $(STAMPS)/bank_report_$(1).sha
	@mkdir -p $$(BANK_LOGS)
	@for corner in SS FF; do \
	  if [ $$$$corner = SS ]; then image="BANK_IMAGE=$$(BANK_BUILD)/gfd_bank_$(1).png"; else image=; fi; \
	  env $$(BANK_ENV) $(3) $$$$image BANK_IN=$(2) BANK_STAGE=$(1) BANK_CORNER=$$$$corner \
	    $$(OPENROAD) -no_init -no_splash -threads $$(FLOW_THREADS) -exit flow/gfd_bank/report.tcl \
	    > $$(BANK_LOGS)/report_$(1)_$$$$corner.log 2>&1 || { tail -n 40 $$(BANK_LOGS)/report_$(1)_$$$$corner.log; exit 1; }; \
	done
	@paste $$(BANK_REPORTS)/$(1)_ss/summary.txt $$(BANK_REPORTS)/$(1)_ff/summary.txt | expand -t 48
endef

.PHONY: bank-synth bank-floorplan bank-macros bank-pins bank-pdn bank-gpl bank-place bank-cts bank-route bank-final \
        bank-gds bank-check bank-clean

bank-synth: $(BANK_BUILD)/1_synth.v
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb
bank-macros: $(BANK_BUILD)/3_macros.odb
bank-pins: $(BANK_BUILD)/4_pins.odb
bank-pdn: $(BANK_BUILD)/5_pdn.odb
bank-gpl: $(BANK_BUILD)/6_1_gpl.odb
bank-place: $(BANK_BUILD)/6_place.odb $(BANK_REPORTS)/place_ss/summary.txt
bank-cts: $(BANK_BUILD)/7_cts.odb $(BANK_REPORTS)/cts_ss/summary.txt
bank-route: $(BANK_BUILD)/9_route.odb $(BANK_REPORTS)/grt_ss/summary.txt $(BANK_BUILD)/gfd_bank_congestion.png
bank-final: $(BANK_BUILD)/6_final.odb $(BANK_REPORTS)/final_ss/summary.txt
bank-gds: $(BANK_BUILD)/6_final.gds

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
	@$(STAMP) $@ flow/gfd_bank/place.tcl flow/gfd_bank/scan_stitch.tcl \
	  $(BANK_SETTINGS) $(BANK_SDC) $(BANK_BUILD)/6_1_gpl.odb

$(BANK_BUILD)/6_place.odb: $(STAMPS)/bank_place.sha
	$(call bank_stage,flow/gfd_bank/place.tcl,$(BANK_BUILD)/6_1_gpl.odb,$@,place)

$(eval $(call bank_report_rules,place,$(BANK_BUILD)/6_place.odb,))

# clock tree, repair after it
$(STAMPS)/bank_cts.sha: $(BANK_BUILD)/6_place.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/cts.tcl $(BANK_SETTINGS) $(BANK_SDC) $(BANK_BUILD)/6_place.odb

$(BANK_BUILD)/7_cts.odb: $(STAMPS)/bank_cts.sha
	$(call bank_stage,flow/gfd_bank/cts.tcl,$(BANK_BUILD)/6_place.odb,$@,cts)

$(eval $(call bank_report_rules,cts,$(BANK_BUILD)/7_cts.odb,))

# global route, repair on its wires
$(STAMPS)/bank_grt.sha: $(BANK_BUILD)/7_cts.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/global_route.tcl $(BANK_SETTINGS) $(BANK_SDC) $(BANK_BUILD)/7_cts.odb

$(BANK_BUILD)/8_grt.odb: $(STAMPS)/bank_grt.sha
	$(call bank_stage,flow/gfd_bank/global_route.tcl,$(BANK_BUILD)/7_cts.odb,$@,global_route)

$(eval $(call bank_report_rules,grt,$(BANK_BUILD)/8_grt.odb,))

# congestion map of the global routes
$(STAMPS)/bank_congestion.sha: $(BANK_BUILD)/8_grt.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/congestion.tcl flow/gfd_bank/congestion_png.py $(BANK_SETTINGS) $(BANK_BUILD)/8_grt.odb

$(BANK_BUILD)/gfd_bank_congestion.png: $(STAMPS)/bank_congestion.sha
	@$(BANK_ENV) BANK_IN=$(BANK_BUILD)/8_grt.odb BANK_CONGESTION=$(BANK_REPORTS)/grt_congestion.csv \
	  $(OPENROAD) -no_init -no_splash -gui -threads $(FLOW_THREADS) flow/gfd_bank/congestion.tcl \
	  > $(BANK_LOGS)/congestion.log 2>&1 || { tail -n 40 $(BANK_LOGS)/congestion.log; exit 1; }
	@$(PYTHON) flow/gfd_bank/congestion_png.py $(BANK_REPORTS)/grt_congestion.csv $@

# detailed route, once global route has no overflow and setup is nearly met
$(STAMPS)/bank_route.sha: $(BANK_BUILD)/8_grt.odb $(BANK_REPORTS)/grt_ss/summary.txt FORCE
	@$(STAMP) $@ flow/gfd_bank/detail_route.tcl $(BANK_SETTINGS) $(BANK_SDC) $(BANK_BUILD)/8_grt.odb \
	  $(BANK_BUILD)/8_grt.guide $(BANK_REPORTS)/grt_overflow.txt $(BANK_REPORTS)/grt_ss/summary.txt

$(BANK_BUILD)/9_route.odb: $(STAMPS)/bank_route.sha
	$(call bank_stage,flow/gfd_bank/detail_route.tcl,$(BANK_BUILD)/8_grt.odb,$@,detail_route)

# fill, final database, DEF and parasitics, after the ECO stage (mk/flow_bank_eco.mk)
$(STAMPS)/bank_final.sha: $(BANK_BUILD)/9_eco.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/final.tcl $(BANK_SETTINGS) $(BANK_BUILD)/9_eco.odb

$(BANK_BUILD)/6_final.odb: $(STAMPS)/bank_final.sha
	$(call bank_stage,flow/gfd_bank/final.tcl,$(BANK_BUILD)/9_eco.odb,$@,final)

$(eval $(call bank_report_rules,final,$(BANK_BUILD)/6_final.odb,BANK_SPEF=$(BANK_BUILD)/6_final.spef))

# GDS, cells kept as instances of the kit's layouts
$(STAMPS)/bank_gds.sha: $(BANK_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ flow/gfd_bank/gds.py $(BANK_BUILD)/6_final.def

$(BANK_BUILD)/6_final.gds: $(STAMPS)/bank_gds.sha
	@echo "bank: gds"
	@klayout -b -zz -r flow/gfd_bank/gds.py -rd in_def=$(BANK_BUILD)/6_final.def -rd out=$@.tmp \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(BANK_LOGS)/gds.log 2>&1 \
	  || { tail -n 40 $(BANK_LOGS)/gds.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 3 $(BANK_LOGS)/gds.log

# floorplan and scan targets of the placed bank
bank-check: $(BANK_BUILD)/6_place.odb
	$(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py \
	  --odb $< --settings flow/gfd_bank/settings.tcl

bank-clean:
	rm -rf $(BANK_BUILD)/*.odb $(BANK_BUILD)/*.def $(BANK_BUILD)/*.spef $(BANK_BUILD)/*.gds $(BANK_BUILD)/*.guide \
	  $(BANK_BUILD)/*.png $(BANK_BUILD)/1_synth.v $(BANK_LOGS) $(BANK_REPORTS) $(STAMPS)/bank_*.sha
