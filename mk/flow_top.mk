# physical flow of the top level through placement and global routing, and the
# bank's hand-off views that the top reads

OPENROAD     ?= openroad
YOSYS        ?= yosys
TOP_THREADS  ?= 4
TOP_BUILD    := $(BUILD)/gfd_top
TOP_LOGS     := $(TOP_BUILD)/logs
TOP_REPORTS  := $(TOP_BUILD)/reports
TOP_RTL      ?= rtl/bank/gfd_bank_pkg.sv $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_SDC      ?= constraints/gfd_top.sdc
# ABC maps the top for 700 ps rather than the 1000 ps period: the placed spine
# adds about 250 ps of wire and repeaters to each cycle of the west end, and
# the placement repair cannot recover that from a netlist mapped for 1000 ps
TOP_SYNTH_CLOCK_PS ?= 700
TOP_BANK_RTL ?= rtl/bank/gfd_bank_pkg.sv $(filter-out rtl/bank/gfd_bank_pkg.sv,$(sort $(wildcard rtl/bank/*.sv))) \
                $(sort $(wildcard rtl/common/*.sv))

TOP_COMMON   := flow/common/platform.tcl flow/common/load.tcl flow/common/checks.tcl \
                flow/common/rc.tcl flow/common/tracks.tcl
TOP_SETTINGS := flow/gfd_top/settings.tcl $(TOP_COMMON)

# bank views, from the routed bank with its parasitics; CI, which does not
# route, sets VIEW_STAGE=place for views from the placed bank
VIEW_STAGE   ?= final
ifeq ($(VIEW_STAGE),final)
VIEW_SOURCE  := $(BUILD)/gfd_bank/6_final.odb
VIEW_SPEF    := $(BUILD)/gfd_bank/6_final.spef
VIEW_GDS_SOURCE := $(BUILD)/gfd_bank/6_final.gds
else
VIEW_SOURCE  := $(BUILD)/gfd_bank/6_place.odb
VIEW_SPEF    :=
VIEW_GDS_SOURCE :=
endif
VIEW_DIR     := $(BUILD)/gfd_bank/views
VIEW_LEF     := $(VIEW_DIR)/gfd_bank.lef
VIEW_LIBS    := $(VIEW_DIR)/gfd_bank_ss.lib $(VIEW_DIR)/gfd_bank_tt.lib $(VIEW_DIR)/gfd_bank_ff.lib
VIEW_GDS     := $(if $(VIEW_GDS_SOURCE),$(VIEW_DIR)/gfd_bank.gds)
BANK_VIEW_SDC ?= constraints/gfd_bank.sdc

TOP_ENV = FLOW_DIR=flow THREADS=$(TOP_THREADS) QT_QPA_PLATFORM=offscreen TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
          TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(TOP_REPORTS) TOP_PICTURES=$(TOP_BUILD) TOP_GUIDES=$(TOP_BUILD)/route.guide \
          BANK_LEF=$(VIEW_LEF) BANK_LIB_SS=$(VIEW_DIR)/gfd_bank_ss.lib

# run one OpenROAD stage: script, input, output, log name
define top_stage
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top: $(4)"
	@start=$$(date +%s); $(TOP_ENV) TOP_IN=$(2) TOP_OUT=$(3).tmp $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) \
	  -exit $(1) > $(TOP_LOGS)/$(4).log 2>&1 || { tail -n 40 $(TOP_LOGS)/$(4).log; rm -f $(3).tmp; exit 1; }; \
	  echo "top: $(4) took $$(( $$(date +%s) - start )) s"
	@mv $(3).tmp $(3)
endef

.PHONY: bank-views top-synth top-floorplan top-banks top-pins top-pdn top-gpl top-place top-budgets top-route top-clean

bank-views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_GDS)
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-banks: $(TOP_BUILD)/3_banks.odb
top-pins: $(TOP_BUILD)/4_pins.odb
top-pdn: $(TOP_BUILD)/5_pdn.odb
top-gpl: $(TOP_BUILD)/6_1_gpl.odb
top-place: $(TOP_BUILD)/6_place.odb
top-budgets: $(TOP_REPORTS)/bank_budgets_ss.txt $(TOP_REPORTS)/bank_budgets_ff.txt
top-route: $(TOP_BUILD)/7_groute.odb

# bank views
# Each Liberty corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
$(STAMPS)/bank_views.sha: $(VIEW_SOURCE) FORCE
	@$(STAMP) $@ --var VIEW_STAGE=$(VIEW_STAGE) flow/views/abstract.tcl flow/views/timing_model.tcl $(TOP_COMMON) \
	  $(BANK_VIEW_SDC) $(VIEW_SOURCE) $(VIEW_SPEF)

$(VIEW_LEF): $(STAMPS)/bank_views.sha
	@mkdir -p $(VIEW_DIR) $(TOP_LOGS)
	@echo "views: abstract"
	@FLOW_DIR=flow VIEW_SOURCE=$(VIEW_SOURCE) VIEW_OUT=$@.tmp $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) \
	  -exit flow/views/abstract.tcl > $(TOP_LOGS)/view_abstract.log 2>&1 \
	  || { tail -n 40 $(TOP_LOGS)/view_abstract.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

$(VIEW_DIR)/gfd_bank_%.lib: $(STAMPS)/bank_views.sha
	@mkdir -p $(VIEW_DIR) $(TOP_LOGS)
	@echo "views: timing model $*"
	@FLOW_DIR=flow VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(BANK_VIEW_SDC) VIEW_CORNER=$* \
	  VIEW_WORK=$(VIEW_DIR)/work_$* \
	  VIEW_OUT=$@.tmp $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) \
	  -exit flow/views/timing_model.tcl > $(TOP_LOGS)/view_timing_$*.log 2>&1 \
	  || { tail -n 40 $(TOP_LOGS)/view_timing_$*.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# hand-off netlist, parasitics and the constraints of each mode, from the
# routed bank only
VIEW_HANDOFF := $(if $(VIEW_SPEF),$(VIEW_DIR)/gfd_bank.v $(VIEW_DIR)/gfd_bank.spef \
                $(VIEW_DIR)/gfd_bank_func.sdc $(VIEW_DIR)/gfd_bank_shift.sdc)

bank-views: $(VIEW_HANDOFF)

$(STAMPS)/bank_handoff.sha: $(VIEW_SOURCE) FORCE
	@$(STAMP) $@ flow/views/handoff.tcl $(TOP_COMMON) $(BANK_VIEW_SDC) $(VIEW_SOURCE) $(VIEW_SPEF)

$(VIEW_DIR)/gfd_bank_func.sdc $(VIEW_DIR)/gfd_bank.v $(VIEW_DIR)/gfd_bank.spef &: $(STAMPS)/bank_handoff.sha
	$(call handoff_mode,func)

$(VIEW_DIR)/gfd_bank_shift.sdc: $(STAMPS)/bank_handoff.sha
	$(call handoff_mode,shift)

define handoff_mode
	@mkdir -p $(VIEW_DIR) $(TOP_LOGS)
	@echo "views: hand-off $(1)"
	@FLOW_DIR=flow VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(BANK_VIEW_SDC) VIEW_MODE=$(1) \
	  VIEW_DIR=$(VIEW_DIR) $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/views/handoff.tcl \
	  > $(TOP_LOGS)/view_handoff_$(1).log 2>&1 || { tail -n 40 $(TOP_LOGS)/view_handoff_$(1).log; exit 1; }
endef

ifneq ($(VIEW_GDS_SOURCE),)
$(STAMPS)/bank_view_gds.sha: $(VIEW_GDS_SOURCE) FORCE
	@$(STAMP) $@ $(VIEW_GDS_SOURCE)

$(VIEW_GDS): $(STAMPS)/bank_view_gds.sha
	@mkdir -p $(VIEW_DIR)
	@cp $(VIEW_GDS_SOURCE) $@.tmp
	@mv $@.tmp $@
endif

# synthesis, with the bank as a black box of its RTL's ports
$(STAMPS)/top_synth.sha: FORCE
	@$(STAMP) $@ --var TOP_SYNTH_CLOCK_PS=$(TOP_SYNTH_CLOCK_PS) flow/synth/synth.tcl flow/gfd_top/bank_box.tcl \
	  flow/common/platform.tcl $(TOP_RTL) $(TOP_BANK_RTL)

$(TOP_BUILD)/1_synth.v: $(STAMPS)/top_synth.sha
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top: synth"
	@FLOW_DIR=flow BANK_RTL="$(TOP_BANK_RTL)" BANK_BOX=$(TOP_BUILD)/gfd_bank_box.v \
	  $(YOSYS) -c flow/gfd_top/bank_box.tcl > $(TOP_LOGS)/bank_box.log 2>&1 || { tail -n 40 $(TOP_LOGS)/bank_box.log; exit 1; }
	@start=$$(date +%s); FLOW_DIR=flow SYNTH_TOP=gfd_top SYNTH_RTL="$(TOP_BUILD)/gfd_bank_box.v $(TOP_RTL)" SYNTH_PARAMS= \
	  SYNTH_CLOCK_PS=$(TOP_SYNTH_CLOCK_PS) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(TOP_REPORTS)/synth \
	  $(YOSYS) -c flow/synth/synth.tcl > $(TOP_LOGS)/synth.log 2>&1 || { tail -n 40 $(TOP_LOGS)/synth.log; exit 1; }; \
	  echo "top: synth took $$(( $$(date +%s) - start )) s"
	@mv $@.tmp $@
	@cat $(TOP_REPORTS)/synth/synth_count.txt

# floorplan and scan flops; the outline follows the bank's abstract
$(STAMPS)/top_floorplan.sha: $(TOP_BUILD)/1_synth.v $(VIEW_LEF) $(VIEW_LIBS) FORCE
	@$(STAMP) $@ flow/gfd_top/floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_BUILD)/1_synth.v $(VIEW_LEF) \
	  $(VIEW_DIR)/gfd_bank_ss.lib

$(TOP_BUILD)/2_floorplan.odb: $(STAMPS)/top_floorplan.sha
	$(call top_stage,flow/gfd_top/floorplan.tcl,$(TOP_BUILD)/1_synth.v,$@,floorplan)

# bank copies, keep-outs, taps
$(STAMPS)/top_banks.sha: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/gfd_top/banks.tcl $(TOP_SETTINGS) $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/3_banks.odb: $(STAMPS)/top_banks.sha
	$(call top_stage,flow/gfd_top/banks.tcl,$(TOP_BUILD)/2_floorplan.odb,$@,banks)

# pins
$(STAMPS)/top_pins.sha: $(TOP_BUILD)/3_banks.odb FORCE
	@$(STAMP) $@ flow/gfd_top/pins.tcl $(TOP_SETTINGS) $(TOP_BUILD)/3_banks.odb

$(TOP_BUILD)/4_pins.odb: $(STAMPS)/top_pins.sha
	$(call top_stage,flow/gfd_top/pins.tcl,$(TOP_BUILD)/3_banks.odb,$@,pins)

# power grid and bump feed points
$(STAMPS)/top_pdn.sha: $(TOP_BUILD)/4_pins.odb FORCE
	@$(STAMP) $@ flow/gfd_top/pdn.tcl $(TOP_SETTINGS) $(TOP_BUILD)/4_pins.odb

$(TOP_BUILD)/5_pdn.odb: $(STAMPS)/top_pdn.sha
	$(call top_stage,flow/gfd_top/pdn.tcl,$(TOP_BUILD)/4_pins.odb,$@,pdn)

# The sign-off configuration reads the feed points from a committed copy.
# top-power-sources refreshes it, and top-power-check fails when it differs
# from what the grid gives.
.PHONY: top-power-sources top-power-check
top-power-sources: $(TOP_BUILD)/5_pdn.odb
	cp $(TOP_REPORTS)/power_sources.toml signoff/gfd_top.power.toml

top-power-check: $(TOP_BUILD)/5_pdn.odb
	@cmp $(TOP_REPORTS)/power_sources.toml signoff/gfd_top.power.toml \
	  || { echo "signoff/gfd_top.power.toml differs from the grid's feed points: make top-power-sources"; exit 1; }
	@echo "top-power-check: feed points match the grid"

# global placement
$(STAMPS)/top_gpl.sha: $(TOP_BUILD)/5_pdn.odb $(VIEW_LIBS) FORCE
	@$(STAMP) $@ flow/gfd_top/global_place.tcl $(TOP_SETTINGS) $(TOP_SDC) $(VIEW_DIR)/gfd_bank_ss.lib \
	  $(TOP_BUILD)/5_pdn.odb

$(TOP_BUILD)/6_1_gpl.odb: $(STAMPS)/top_gpl.sha
	$(call top_stage,flow/gfd_top/global_place.tcl,$(TOP_BUILD)/5_pdn.odb,$@,global_place)

# scan stitching, repair, detailed placement, layout picture
$(STAMPS)/top_place.sha: $(TOP_BUILD)/6_1_gpl.odb $(VIEW_LIBS) FORCE
	@$(STAMP) $@ flow/gfd_top/place.tcl flow/gfd_top/scan_stitch.tcl flow/gfd_top/report.tcl \
	  flow/gfd_top/images.tcl $(TOP_SETTINGS) $(TOP_SDC) $(VIEW_DIR)/gfd_bank_ss.lib \
	  $(TOP_BUILD)/6_1_gpl.odb

$(TOP_BUILD)/6_place.odb: $(STAMPS)/top_place.sha
	$(call top_stage,flow/gfd_top/place.tcl,$(TOP_BUILD)/6_1_gpl.odb,$@,place)
	@cat $(TOP_REPORTS)/summary.txt
	@QT_QPA_PLATFORM=offscreen TOP_IN=$@ TOP_PICTURES=$(TOP_BUILD) $(OPENROAD) -no_init -no_splash -exit \
	  flow/gfd_top/images.tcl > $(TOP_LOGS)/images_place.log 2>&1 || { tail -n 20 $(TOP_LOGS)/images_place.log; exit 1; }

# the top's share of the cycle at every bank pin, one session a corner, from
# which the bank's port budgets are set
$(STAMPS)/top_budgets.sha: $(TOP_BUILD)/6_place.odb $(VIEW_LIBS) FORCE
	@$(STAMP) $@ flow/gfd_top/budgets.tcl $(TOP_SETTINGS) $(TOP_SDC) $(VIEW_LIBS) $(TOP_BUILD)/6_place.odb

$(TOP_REPORTS)/bank_budgets_%.txt: $(STAMPS)/top_budgets.sha
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@corner=$$(echo $* | tr a-z A-Z); $(TOP_ENV) TOP_IN=$(TOP_BUILD)/6_place.odb BANK_LIB=$(VIEW_DIR)/gfd_bank_$*.lib \
	  BUDGET_CORNER=$$corner BUDGET_OUT=$@.tmp $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) \
	  -exit flow/gfd_top/budgets.tcl > $(TOP_LOGS)/budgets_$*.log 2>&1 || { tail -n 20 $(TOP_LOGS)/budgets_$*.log; exit 1; }
	@mv $@.tmp $@

# global routing of the placed top, congestion of the spine
$(STAMPS)/top_groute.sha: $(TOP_BUILD)/6_place.odb $(VIEW_LIBS) FORCE
	@$(STAMP) $@ flow/gfd_top/global_route.tcl $(TOP_SETTINGS) $(TOP_SDC) \
	  $(VIEW_DIR)/gfd_bank_ss.lib $(TOP_BUILD)/6_place.odb

$(TOP_BUILD)/7_groute.odb: $(STAMPS)/top_groute.sha
	$(call top_stage,flow/gfd_top/global_route.tcl,$(TOP_BUILD)/6_place.odb,$@,global_route)
	@cat $(TOP_REPORTS)/spine_cut.txt

top-clean:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/*.png $(TOP_BUILD)/route.guide $(TOP_LOGS) \
	  $(TOP_REPORTS) $(STAMPS)/top_*.sha
