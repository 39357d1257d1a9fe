# physical flow of the top level from clock tree to GDS

# A placed bank's views have an ideal clock, so the tree is balanced to the
# routed bank's insertion at SS (first, mean and last register, ps) instead.
TOP_BANK_CLOCK_PLAN ?= $(if $(filter final,$(VIEW_STAGE)),,214 258 289)
TOP_ROUTE_ENV = $(TOP_ENV) BANK_LIB_FF=$(VIEW_DIR)/gfd_bank_ff.lib TOP_BUILD=$(TOP_BUILD) \
                BANK_CLOCK_PLAN="$(TOP_BANK_CLOCK_PLAN)"
BANK_GDS ?= $(VIEW_DIR)/gfd_bank.gds

# run one OpenROAD stage with its time and peak memory: script, input, output, log name
define top_route_stage
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top: $(4)"
	@$(TOP_ROUTE_ENV) TOP_IN=$(2) TOP_OUT=$(3).tmp /usr/bin/time -o $(TOP_LOGS)/$(4).time \
	  -f "top: $(4) took %e s, peak memory %M kB" $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) \
	  -exit $(1) > $(TOP_LOGS)/$(4).log 2>&1 || { tail -n 40 $(TOP_LOGS)/$(4).log; rm -f $(3).tmp; exit 1; }
	@cat $(TOP_LOGS)/$(4).time
	@mv $(3).tmp $(3)
endef

# reports of a stage, one session a corner: stage, database, extra environment
define top_report_rules
$(STAMPS)/top_report_$(1).sha: $(2) $(VIEW_LIBS) FORCE
	@$$(STAMP) $$@ flow/gfd_top/stage_report.tcl flow/gfd_top/clock_groups.tcl $$(TOP_SETTINGS) $$(TOP_SDC) \
	  $$(VIEW_LIBS) $(2)

$(TOP_REPORTS)/$(1)_ss/summary.txt: $(STAMPS)/top_report_$(1).sha
	@mkdir -p $$(TOP_LOGS)
	@for corner in SS FF; do \
	  lib=$$(VIEW_DIR)/gfd_bank_$$$$(echo $$$$corner | tr A-Z a-z).lib; \
	  env $$(TOP_ROUTE_ENV) $(3) TOP_IN=$(2) TOP_STAGE=$(1) TOP_CORNER=$$$$corner BANK_LIB=$$$$lib \
	    $$(OPENROAD) -no_init -no_splash -threads $$(TOP_THREADS) -exit flow/gfd_top/stage_report.tcl \
	    > $$(TOP_LOGS)/report_$(1)_$$$$corner.log 2>&1 || { tail -n 40 $$(TOP_LOGS)/report_$(1)_$$$$corner.log; exit 1; }; \
	done
	@paste $$(TOP_REPORTS)/$(1)_ss/summary.txt $$(TOP_REPORTS)/$(1)_ff/summary.txt | expand -t 56
endef

.PHONY: top-cts top-grt top-droute top-eco top-mend top-final top-gds top-picture

top-cts: $(TOP_BUILD)/7_cts.odb $(TOP_REPORTS)/cts_ss/summary.txt
top-grt: $(TOP_BUILD)/8_grt.odb $(TOP_REPORTS)/grt_ss/summary.txt
top-droute: $(TOP_BUILD)/9_route.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-mend: $(TOP_BUILD)/9_mend.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_REPORTS)/final_ss/summary.txt
top-gds: $(TOP_BUILD)/6_final.gds
top-picture: $(TOP_BUILD)/final/gfd_top_layout.png

# clock tree, repair after it
$(STAMPS)/top_cts.sha: $(TOP_BUILD)/6_place.odb $(VIEW_LIBS) FORCE
	@$(STAMP) $@ flow/gfd_top/cts.tcl flow/gfd_top/clock_groups.tcl $(TOP_SETTINGS) $(TOP_SDC) $(VIEW_LIBS) \
	  $(TOP_BUILD)/6_place.odb

$(TOP_BUILD)/7_cts.odb: $(STAMPS)/top_cts.sha
	$(call top_route_stage,flow/gfd_top/cts.tcl,$(TOP_BUILD)/6_place.odb,$@,cts)
	@cat $(TOP_REPORTS)/clock_tree.txt

$(eval $(call top_report_rules,cts,$(TOP_BUILD)/7_cts.odb,))

# global route, repair on its wires
$(STAMPS)/top_grt.sha: $(TOP_BUILD)/7_cts.odb FORCE
	@$(STAMP) $@ flow/gfd_top/grt.tcl flow/gfd_top/clock_groups.tcl $(TOP_SETTINGS) $(TOP_SDC) $(VIEW_LIBS) \
	  $(TOP_BUILD)/7_cts.odb

$(TOP_BUILD)/8_grt.odb: $(STAMPS)/top_grt.sha
	$(call top_route_stage,flow/gfd_top/grt.tcl,$(TOP_BUILD)/7_cts.odb,$@,grt)
	@cat $(TOP_REPORTS)/grt_overflow.txt

$(eval $(call top_report_rules,grt,$(TOP_BUILD)/8_grt.odb,))

# detailed route, once global route has no overflow and setup is nearly met
$(STAMPS)/top_droute.sha: $(TOP_BUILD)/8_grt.odb $(TOP_REPORTS)/grt_ss/summary.txt FORCE
	@$(STAMP) $@ flow/gfd_top/detail_route.tcl flow/gfd_top/clock_groups.tcl $(TOP_SETTINGS) $(TOP_BUILD)/8_grt.odb \
	  $(TOP_BUILD)/8_grt.guide \
	  $(TOP_REPORTS)/grt_overflow.txt $(TOP_REPORTS)/grt_ss/summary.txt

$(TOP_BUILD)/9_route.odb: $(STAMPS)/top_droute.sha
	$(call top_route_stage,flow/gfd_top/detail_route.tcl,$(TOP_BUILD)/8_grt.odb,$@,detail_route)
	@cat $(TOP_REPORTS)/route_summary.txt

# last setup and hold repair on the routed top, with every signal net routed
# again, then a pass that judges slew and hold on the extracted wiring and
# routes only what it touched. status 3 means that detailed route stopped in
# pin access on a net that the change did not touch: the stage runs again
# with that net rerouted.
define top_eco_rules
$$(STAMPS)/top_$(1).sha: $(2) $$(VIEW_LIBS) FORCE
	@$$(STAMP) $$@ flow/gfd_top/$(1).tcl flow/gfd_top/clock_loads.tcl flow/common/eco.tcl $$(TOP_SETTINGS) $$(TOP_SDC) $$(VIEW_LIBS) $(2)

$(3): $$(STAMPS)/top_$(1).sha
	@mkdir -p $$(TOP_LOGS) $$(TOP_REPORTS)
	@echo "top: $(1)"
	@rm -f $$(TOP_REPORTS)/$(1)_stuck_nets.txt $$(TOP_LOGS)/$(1)_attempt_*.log
	@for attempt in 1 2 3; do \
	  $$(TOP_ROUTE_ENV) TOP_IN=$(2) TOP_OUT=$$@.tmp /usr/bin/time -o $$(TOP_LOGS)/$(1).time \
	    -f "top: $(1) took %e s, peak memory %M kB" $$(OPENROAD) -no_init -no_splash -threads $$(TOP_THREADS) \
	    -exit flow/gfd_top/$(1).tcl > $$(TOP_LOGS)/$(1).log 2>&1; status=$$$$?; \
	  [ $$$$status -eq 3 ] || break; \
	  mv $$(TOP_LOGS)/$(1).log $$(TOP_LOGS)/$(1)_attempt_$$$$attempt.log; \
	  echo "top: $(1) stopped in pin access on $$$$(tail -n 1 $$(TOP_REPORTS)/$(1)_stuck_nets.txt)"; \
	done; \
	if [ $$$$status -ne 0 ]; then \
	  tail -n 40 $$$$(ls -t $$(TOP_LOGS)/$(1).log $$(TOP_LOGS)/$(1)_attempt_*.log 2>/dev/null | head -n 1); \
	  rm -f $$@.tmp; exit 1; \
	fi
	@cat $$(TOP_LOGS)/$(1).time
	@mv $$@.tmp $$@
	@cat $$(TOP_REPORTS)/$(1)_summary.txt
endef

$(eval $(call top_eco_rules,eco,$(TOP_BUILD)/9_route.odb,$(TOP_BUILD)/9_eco.odb))
$(eval $(call top_eco_rules,mend,$(TOP_BUILD)/9_eco.odb,$(TOP_BUILD)/9_mend.odb))

# fill, final database, DEF, parasitics and netlist
$(STAMPS)/top_final.sha: $(TOP_BUILD)/9_mend.odb FORCE
	@$(STAMP) $@ flow/gfd_top/final.tcl $(TOP_SETTINGS) $(TOP_BUILD)/9_mend.odb

$(TOP_BUILD)/6_final.odb: $(STAMPS)/top_final.sha
	$(call top_route_stage,flow/gfd_top/final.tcl,$(TOP_BUILD)/9_mend.odb,$@,final)

$(eval $(call top_report_rules,final,$(TOP_BUILD)/6_final.odb,TOP_SPEF=$(TOP_BUILD)/6_final.spef))

$(TOP_BUILD)/final/gfd_top_layout.png: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_BUILD)/final
	@QT_QPA_PLATFORM=offscreen TOP_IN=$< TOP_PICTURES=$(TOP_BUILD)/final $(OPENROAD) -no_init -no_splash -exit \
	  flow/gfd_top/images.tcl > $(TOP_LOGS)/images_final.log 2>&1 || { tail -n 20 $(TOP_LOGS)/images_final.log; exit 1; }

# GDS, cells and banks as instances of their layouts
$(STAMPS)/top_gds.sha: $(TOP_BUILD)/6_final.odb $(BANK_GDS) FORCE
	@$(STAMP) $@ flow/gfd_top/gds.py $(TOP_BUILD)/6_final.def $(VIEW_LEF) $(BANK_GDS)

$(TOP_BUILD)/6_final.gds: $(STAMPS)/top_gds.sha
	@echo "top: gds"
	@klayout -b -zz -r flow/gfd_top/gds.py -rd in_def=$(TOP_BUILD)/6_final.def -rd out=$@.tmp \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd bank_lef=$(VIEW_LEF) -rd bank_gds=$(BANK_GDS) \
	  > $(TOP_LOGS)/gds.log 2>&1 || { tail -n 40 $(TOP_LOGS)/gds.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 3 $(TOP_LOGS)/gds.log
