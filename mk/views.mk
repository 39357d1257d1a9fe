# hand-off views of both levels from their final databases, each folder with
# a manifest of what it was made from

VIEW_THREADS    ?= $(TOP_THREADS)
TOP_VIEW_DIR    := $(TOP_BUILD)/views
TOP_VIEW_SOURCE := $(TOP_BUILD)/6_final.odb
TOP_VIEW_SPEF   := $(TOP_BUILD)/6_final.spef
TOP_VIEW_GDS    := $(TOP_BUILD)/6_final.gds
TOP_VIEW_LIBS   := $(TOP_VIEW_DIR)/gfd_top_ss.lib $(TOP_VIEW_DIR)/gfd_top_tt.lib $(TOP_VIEW_DIR)/gfd_top_ff.lib
TOP_VIEW_FILES  := $(TOP_VIEW_DIR)/gfd_top.gds $(TOP_VIEW_DIR)/gfd_top.lef $(TOP_VIEW_LIBS) $(TOP_VIEW_DIR)/gfd_top.v \
                   $(TOP_VIEW_DIR)/gfd_top.spef $(TOP_VIEW_DIR)/gfd_top_func.sdc $(TOP_VIEW_DIR)/gfd_top_shift.sdc
BANK_VIEW_FILES := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_HANDOFF)

.PHONY: views top-views

# the placed bank's views (VIEW_STAGE=place) have no layout, netlist or
# parasitics, so nothing is handed off from them
ifeq ($(VIEW_STAGE),final)
views: bank-views top-views $(VIEW_DIR)/MANIFEST $(TOP_VIEW_DIR)/MANIFEST
else
views:
	@echo "views: VIEW_STAGE is $(VIEW_STAGE), and hand-off views come from the final databases only"; exit 1
endif

top-views: $(TOP_VIEW_FILES)

# run one OpenROAD session with its time and peak memory: log name, script,
# environment
define view_session
	@mkdir -p $(TOP_VIEW_DIR) $(TOP_LOGS)
	@echo "views: $(1)"
	@env FLOW_DIR=flow $(3) /usr/bin/time -o $(TOP_LOGS)/view_$(1).time -f "views: $(1) took %e s, peak memory %M kB" \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit $(2) > $(TOP_LOGS)/view_$(1).log 2>&1 \
	  || { tail -n 40 $(TOP_LOGS)/view_$(1).log; exit 1; }
	@cat $(TOP_LOGS)/view_$(1).time
endef

# layout
$(STAMPS)/top_view_gds.sha: $(TOP_VIEW_GDS) FORCE
	@$(STAMP) $@ $(TOP_VIEW_GDS)

$(TOP_VIEW_DIR)/gfd_top.gds: $(STAMPS)/top_view_gds.sha
	@mkdir -p $(TOP_VIEW_DIR)
	@cp $(TOP_VIEW_GDS) $@.tmp
	@mv $@.tmp $@

# abstract, with the M9 straps as supply pins
$(STAMPS)/top_view_abstract.sha: $(TOP_VIEW_SOURCE) FORCE
	@$(STAMP) $@ flow/views/top_abstract.tcl $(TOP_COMMON) $(TOP_VIEW_SOURCE)

$(TOP_VIEW_DIR)/gfd_top.lef: $(STAMPS)/top_view_abstract.sha
	$(call view_session,top_abstract,flow/views/top_abstract.tcl,VIEW_SOURCE=$(TOP_VIEW_SOURCE) VIEW_OUT=$@.tmp)
	@mv $@.tmp $@

# timing models, one corner a session, each over the bank's model of that corner
$(STAMPS)/top_view_timing.sha: $(TOP_VIEW_SOURCE) $(VIEW_LIBS) FORCE
	@$(STAMP) $@ flow/views/top_timing_model.tcl flow/views/timing_model.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_VIEW_SOURCE) $(TOP_VIEW_SPEF) $(VIEW_LIBS)

$(TOP_VIEW_DIR)/gfd_top_%.lib: $(STAMPS)/top_view_timing.sha
	$(call view_session,top_timing_$*,flow/views/top_timing_model.tcl,VIEW_SOURCE=$(TOP_VIEW_SOURCE) \
	  VIEW_SPEF=$(TOP_VIEW_SPEF) VIEW_SDC=$(TOP_SDC) VIEW_CORNER=$* VIEW_BANK_LIB=$(VIEW_DIR)/gfd_bank_$*.lib \
	  VIEW_WORK=$(TOP_VIEW_DIR)/work_$* VIEW_OUT=$@.tmp)
	@mv $@.tmp $@

# netlist, parasitics and the constraints of each mode
$(STAMPS)/top_view_handoff.sha: $(TOP_VIEW_SOURCE) $(VIEW_LIBS) FORCE
	@$(STAMP) $@ flow/views/handoff.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_VIEW_SOURCE) $(TOP_VIEW_SPEF) \
	  $(VIEW_DIR)/gfd_bank_ss.lib

$(TOP_VIEW_DIR)/gfd_top_func.sdc $(TOP_VIEW_DIR)/gfd_top.v $(TOP_VIEW_DIR)/gfd_top.spef &: $(STAMPS)/top_view_handoff.sha
	$(call view_session,top_handoff_func,flow/views/handoff.tcl,$(call top_handoff_env,func))

$(TOP_VIEW_DIR)/gfd_top_shift.sdc: $(STAMPS)/top_view_handoff.sha
	$(call view_session,top_handoff_shift,flow/views/handoff.tcl,$(call top_handoff_env,shift))

top_handoff_env = VIEW_SOURCE=$(TOP_VIEW_SOURCE) VIEW_SPEF=$(TOP_VIEW_SPEF) VIEW_SDC=$(TOP_SDC) VIEW_MODE=$(1) \
                  VIEW_BLOCK_LIBS=$(VIEW_DIR)/gfd_bank_ss.lib VIEW_DIR=$(TOP_VIEW_DIR)

# manifests
# Every run of views writes them again, since the commit and the state of the
# work tree can change while the views stay as they are.
define view_manifest
	@echo "views: manifest of $(1)"
	@{ \
	  commit=$$(git rev-parse HEAD 2>/dev/null) || { echo "views: no git commit to record" >&2; exit 1; }; \
	  changes=$$(git status --porcelain) || { echo "views: git status failed" >&2; exit 1; }; \
	  if [ -z "$$changes" ]; then tree=clean; else tree=dirty; fi; \
	  echo "$(1) hand-off views"; \
	  echo "commit $$commit, work tree $$tree"; \
	  echo "parasitics: the kit has one set of extraction rules, so $(1).spef serves every RC corner"; \
	  echo; \
	  printf '%-22s %-64s  %s\n' view sha256 "made from, with its sha256"; \
	  for pair in $(2); do \
	    view=$${pair%%=*}; source=$${pair#*=}; \
	    [ -f $(dir $@)$$view ] && [ -f $$source ] || { echo "views: $$view or $$source is missing" >&2; exit 1; }; \
	    printf '%-22s %s  %s %s\n' $$view $$(sha256sum < $(dir $@)$$view | cut -c1-64) $$source \
	      $$(sha256sum < $$source | cut -c1-64); \
	  done; \
	} > $@.tmp || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
endef

BANK_MANIFEST_PAIRS = gfd_bank.gds=$(VIEW_GDS_SOURCE) gfd_bank.lef=$(VIEW_SOURCE) \
  $(foreach corner,ss tt ff,gfd_bank_$(corner).lib=$(VIEW_SOURCE)) gfd_bank.v=$(VIEW_SOURCE) \
  gfd_bank.spef=$(VIEW_SPEF) gfd_bank_func.sdc=$(VIEW_SOURCE) gfd_bank_shift.sdc=$(VIEW_SOURCE)

TOP_MANIFEST_PAIRS = gfd_top.gds=$(TOP_VIEW_GDS) gfd_top.lef=$(TOP_VIEW_SOURCE) \
  $(foreach corner,ss tt ff,gfd_top_$(corner).lib=$(TOP_VIEW_SOURCE)) gfd_top.v=$(TOP_VIEW_SOURCE) \
  gfd_top.spef=$(TOP_VIEW_SPEF) gfd_top_func.sdc=$(TOP_VIEW_SOURCE) gfd_top_shift.sdc=$(TOP_VIEW_SOURCE)

$(VIEW_DIR)/MANIFEST: $(BANK_VIEW_FILES) FORCE
	$(call view_manifest,gfd_bank,$(BANK_MANIFEST_PAIRS))

$(TOP_VIEW_DIR)/MANIFEST: $(TOP_VIEW_FILES) FORCE
	$(call view_manifest,gfd_top,$(TOP_MANIFEST_PAIRS))
