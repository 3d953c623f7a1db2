# Hand-off for chip integration: one folder from the final layouts of both levels
#
# make handoff writes $(HANDOFF_DIR) afresh from what the flow and sign-off left in $(BUILD), and never
# starts a flow stage: it names no flow file as a prerequisite, and fails where one is missing. Each level
# gets its GDS (the top's is the merge), netlist, abstract, timing views of both modes at SS, TT and FF,
# parasitics at each corner and constraints of both modes as an integrator reads them; then the hold-cell
# report and the manifest. Each step's log is in $(HANDOFF_DIR)/logs. To write the hand-off of another
# build folder elsewhere, give both: make handoff BUILD=FOLDER HANDOFF_DIR=OUT.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := fwd_port fwd_top
HANDOFF_TOP := fwd_top
HANDOFF_PORT := fwd_port
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

handoff_logs := $(HANDOFF_DIR)/logs
handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_DIR=$(SDC_DIR)
handoff_step = scripts/measure_step.sh $(handoff_logs)/$(1).log

# The hold-cell report reads the hand-off's FF parasitics and partition views once they are collected, else
# sign-off's or the flow's
hold_report_dir := $(HANDOFF_DIR)/reports
hold_spef = $(firstword $(wildcard $(HANDOFF_DIR)/$(1)/$(1)_ff.spef $(BUILD)/signoff/$(1)/parasitics/FF.spef) \
  $(BUILD)/$(1)/final.spef)
hold_views = $(if $(wildcard $(HANDOFF_DIR)/$(HANDOFF_PORT)/$(HANDOFF_PORT).lef),$(HANDOFF_DIR)/$(HANDOFF_PORT),$(BUILD)/$(HANDOFF_PORT)/views)

.PHONY: handoff handoff-views handoff-sdc hold-report

handoff:
	@if [ -e $(HANDOFF_DIR) ] && [ ! -e $(HANDOFF_DIR)/.handoff ]; then \
	  echo "handoff: $(HANDOFF_DIR) exists and is no hand-off folder; not emptying it"; exit 1; fi
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/.handoff $(handoff_logs)
	@$(call handoff_step,collect) scripts/handoff_collect.py --build $(BUILD) --out $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views handoff-sdc hold-report
	@$(call handoff_step,manifest) scripts/handoff_manifest.py --build $(BUILD) --out $(HANDOFF_DIR)

# The top's timing views, a session for each mode and corner with that corner alone loaded, and its abstract
handoff-views:
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_step,views.$(HANDOFF_TOP).$(mode).$(corner)) --no-verdict -- env $(handoff_env) \
	    HANDOFF_LEVEL=$(HANDOFF_TOP) HANDOFF_MODE=$(mode) HANDOFF_CORNERS=$(corner) $(HANDOFF_RUN) scripts/handoff_views.tcl && )) true

# Each level's constraints of each mode resolved on its layout, then read back from the hand-off alone
handoff-sdc:
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_step,sdc.$(level).$(mode)) --no-verdict -- env $(handoff_env) HANDOFF_LEVEL=$(level) \
	    HANDOFF_MODE=$(mode) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_RUN) scripts/handoff_sdc.tcl && \
	  $(call handoff_step,readback.$(level).$(mode)) -- env $(handoff_env) HANDOFF_LEVEL=$(level) \
	    HANDOFF_MODE=$(mode) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_RUN) scripts/handoff_readback.tcl && )) true

# Hold cells of each level at FF, by the ends that they serve, against the limit of scripts/targets.tcl
hold-report:
	@mkdir -p $(hold_report_dir) $(HANDOFF_DIR)/.handoff
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_step,hold.$(level).$(mode)) --no-verdict -- env HOLD_BUILD=$(BUILD) HOLD_LEVEL=$(level) \
	    HOLD_MODE=$(mode) HOLD_SPEF=$(call hold_spef,$(level)) HOLD_VIEWS=$(hold_views) HOLD_OUT=$(hold_report_dir) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SDC_DIR=$(SDC_DIR) $(HANDOFF_RUN) scripts/hold_report.tcl && )) true
	@$(call handoff_step,hold_report) -- scripts/hold_report.py --dir $(hold_report_dir) \
	  --levels $(HANDOFF_LEVELS) --source "From the final layouts in $(BUILD)."
