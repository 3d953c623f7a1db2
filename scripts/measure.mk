# Measured targets beyond sign-off

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MEASURE_THREADS ?= 4
MEASURE_LEVELS := fwd_port fwd_top
MEASURE_MODES := func shift
MEASURE_CORNERS := SS FF

measure_dir := $(BUILD)/measure
measure_logs := $(measure_dir)/logs
measure_env = MEASURE_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
measure_run = $(MEASURE_RUN)
measure_step = scripts/measure_step.sh $(measure_logs)/$(1).log --

# Latest layout of a level: the final DEF, else the newest stage database. Only files that exist are
# named, so that a measurement reads what the flow has made and never starts a flow step itself.
measure_layout = $(firstword $(wildcard $(BUILD)/$(1)/final.def $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/cts.odb \
  $(BUILD)/$(1)/place.odb))
measure_views := $(foreach level,$(MEASURE_LEVELS),$(measure_dir)/$(level)/views.tcl)
measure_extra_fwd_top := $(wildcard $(BUILD)/fwd_port/views/fwd_port.lef)

# Netlist and parasitics of each level, redone when its layout, netlist or parasitics change
define measure_views_rule

$(measure_dir)/$(1)/views.tcl: $(call measure_layout,$(1)) $(wildcard $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef) \
  $(wildcard $(BUILD)/signoff/$(1)/parasitics/*.spef) $(measure_extra_$(1)) scripts/measure_views.tcl
	@scripts/measure_step.sh $(measure_logs)/views.$(1).log --no-verdict -- env $(measure_env) MEASURE_LEVEL=$(1) $(measure_run) scripts/measure_views.tcl

endef
$(foreach level,$(MEASURE_LEVELS),$(eval $(call measure_views_rule,$(level))))

.PHONY: measure measure-views flat-timing clock-tree clock-slew hold-buffers vt-share utilization \
  xprop-sim scan-shift measure-fails

measure-views: $(measure_views)

# Setup at SS and hold at SS and FF in each mode, flat across the hierarchy
flat-timing: $(measure_views)
	@status=0; \
	for mode in $(MEASURE_MODES); do \
	  for corner in $(MEASURE_CORNERS); do \
	    $(call measure_step,flat_timing.$$mode.$$corner) env $(measure_env) MEASURE_MODE=$$mode \
	      MEASURE_CORNER=$$corner $(measure_run) scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# core_clk skew, insertion and scheduled offsets, flat
clock-tree: $(measure_views)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(call measure_step,clock_tree.$$corner) env $(measure_env) MEASURE_CORNER=$$corner \
	    $(measure_run) scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# Slew at every clock tree pin where the constraints set a clock-path limit
clock-slew: $(measure_views)
	@status=0; \
	for mode in $(MEASURE_MODES); do \
	  for corner in $(MEASURE_CORNERS); do \
	    $(call measure_step,clock_slew.$$mode.$$corner) env $(measure_env) MEASURE_MODE=$$mode \
	      MEASURE_CORNER=$$corner $(measure_run) scripts/clock_slew.tcl || status=1; \
	  done; \
	done; \
	exit $$status

hold-buffers: $(measure_views)
	@status=0; \
	for level in $(MEASURE_LEVELS); do \
	  $(call measure_step,hold_buffers.$$level) env $(measure_env) MEASURE_LEVEL=$$level \
	    $(measure_run) scripts/hold_buffers.tcl || status=1; \
	done; \
	exit $$status

vt-share: $(measure_views)
	@status=0; \
	for level in $(MEASURE_LEVELS); do \
	  $(call measure_step,vt_share.$$level) env PLATFORM_DIR=$(PLATFORM_DIR) \
	    scripts/vt_share.py --build $(BUILD) --level $$level || status=1; \
	done; \
	exit $$status

# The partition's utilization, with the rest of the floorplan check, on its latest DEF
utilization:
	@def=$(firstword $(wildcard $(BUILD)/fwd_port/final.def) $(BUILD)/fwd_port/place.def); \
	echo "utilization: floorplan check of $$def"; \
	$(call measure_step,utilization) env FLOORPLAN_LEVEL=fwd_port FLOORPLAN_DEF=$$def \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

xprop-sim:
	@$(call measure_step,xprop_sim) env BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) SIM_RUN="$(SIM_RUN)" \
	  scripts/xprop_sim.sh

scan-shift: $(measure_views)
	@$(call measure_step,scan_shift) env BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) SIM_RUN="$(SIM_RUN)" \
	  scripts/scan_shift.sh

# Run every measurement, going on past a failure
measure:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k flat-timing clock-tree clock-slew hold-buffers vt-share utilization \
	  xprop-sim scan-shift

# Show each measuring script failing on its faulty input
measure-fails: $(measure_views)
	@status=0; \
	for test in flat_timing clock_tree clock_slew hold_buffers vt_share xprop scan_shift group_slack; do \
	  env BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_RUN="$(measure_run)" SIM_RUN="$(SIM_RUN)" \
	    tests/$${test}_fails.sh || status=1; \
	done; \
	exit $$status
