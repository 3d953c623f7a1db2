# Maypop-FWD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR ?= constraints
SIGNOFF_DIR ?= /opt/signoff
export PLATFORM_DIR

include $(sort $(wildcard tools/*.mk))
include scripts/measure.mk
include scripts/handoff.mk

LEVELS := fwd_port fwd_top
PORT := fwd_port
TOP := fwd_top

# Level inputs
rtl_files = $(shell scripts/design_files.py designs/$(1).json)
sdc_file = $(SDC_DIR)/$(1).func.sdc
shift_sdc_file = $(SDC_DIR)/$(1).shift.sdc
sdc_inputs = $(call sdc_file,$(1)) $(call shift_sdc_file,$(1)) $(wildcard $(SDC_DIR)/*.tcl)
macros_fwd_port := fakeregfile_128x64
macros_fwd_top := fakeram_256x64
blackbox_fwd_top := $(PORT)
view_corners := slow typical fast
view_modes := func shift
view_libs = $(foreach tag,ss tt ff,$(BUILD)/$(PORT)/views/$(PORT)$(1)_$(tag).lib)
views_fwd_top := $(BUILD)/$(PORT)/views/$(PORT).lef $(call view_libs,)
shift_views_fwd_top := $(BUILD)/$(PORT)/views/$(PORT).lef $(call view_libs,_shift)
port_views := $(views_fwd_top) $(call view_libs,_shift)
gds_blocks_fwd_top := $(BUILD)/$(PORT)/final.gds
gds_allow_empty := fake.*
picture_width_fwd_port := 360
picture_width_fwd_top := 480
picture_layers_fwd_port := M5 M6
picture_layers_fwd_top := M3
picture_wires_fwd_port := 0
picture_wires_fwd_top := 1

# Layout stages in order. Each starts from the database of the stage before it, and is redone when
# the content of that database, its scripts, the level's settings of the stage or its other inputs change.
LAYOUT_STAGES := floorplan pdn scan place cts route eco finish
start_floorplan := synth.v
start_pdn := floorplan.odb
start_scan := pdn.odb
start_place := scan.odb
start_cts := place.odb
start_route := cts.odb
start_eco := route.odb
start_finish := eco.odb
inputs_floorplan = $(call sdc_inputs,$(1)) $(views_$(1))
inputs_place = flow/stitch.tcl $(call sdc_inputs,$(1)) $(views_$(1))
inputs_cts = doc/skew.rst $(call sdc_inputs,$(1)) $(views_$(1))
inputs_route = $(call sdc_inputs,$(1)) $(views_$(1))
inputs_eco = $(call sdc_inputs,$(1)) $(views_$(1)) $(shift_views_$(1))
inputs_finish = doc/skew.rst $(call sdc_inputs,$(1)) $(views_$(1))
settings_place := scan|place
settings_route := place|route
settings_eco := route|eco
settings_finish := cts|finish
outputs_place := place.odb place.def
outputs_finish := final.odb final.def final.v final.spef

layout_scripts = flow/common.tcl flow/$(2).tcl $(wildcard flow/$(1).$(2).tcl) $(wildcard $(FLOW_HOOKS)/$(2)*.tcl)
layout_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$(call sdc_file,$(1)) FLOW_SHIFT_SDC=$(call shift_sdc_file,$(1)) \
  FLOW_SDC_DIR=$(SIGNOFF_DIR) FLOW_MACROS="$(macros_$(1))" FLOW_VIEWS="$(views_$(1))" \
  FLOW_SHIFT_VIEWS="$(shift_views_$(1))" FLOW_HOOKS=$(FLOW_HOOKS)

define layout_stage

$(BUILD)/$(1)/stamps/$(2).sum: $(BUILD)/$(1)/$(start_$(2)) $(call inputs_$(2),$(1)) FORCE
	@scripts/content_stamp.sh $$@ $$(filter-out FORCE,$$^) $(call layout_scripts,$(1),$(2)) \
	  --settings flow/$(1).cfg.tcl 'layout|$(or $(settings_$(2)),$(2))'

$(addprefix $(BUILD)/$(1)/,$(or $(outputs_$(2)),$(2).odb)) &: $(BUILD)/$(1)/stamps/$(2).sum
	@scripts/run_stage.sh $(1) $(2) $(BUILD) -- env $(call layout_env,$(1)) $(LAYOUT_RUN) flow/$(2).tcl

endef

define level_rules

$(BUILD)/$(1)/stamps/synth.sum: FORCE
	@scripts/content_stamp.sh $$@ tools/synth.tcl $(call rtl_files,$(1)) $(call sdc_inputs,$(1)) \
	  -- "macros $(macros_$(1))" "blackbox $(blackbox_$(1))"

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sum
	@scripts/run_stage.sh $(1) synth $(BUILD) -- env SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) \
	  SYNTH_FILES="$(call rtl_files,$(1))" SYNTH_SDC=$(call sdc_file,$(1)) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	  SYNTH_MACROS="$(macros_$(1))" SYNTH_BLACKBOX="$(blackbox_$(1))" FLOW_THREADS=$(FLOW_THREADS) \
	  $(SYNTH_RUN)

$(foreach stage,$(LAYOUT_STAGES),$(call layout_stage,$(1),$(stage)))

# Merge the cells' layouts into the routed design. The SRAMs have no layout and stay empty.
$(BUILD)/$(1)/stamps/gds.sum: $(BUILD)/$(1)/final.def FORCE
	@scripts/content_stamp.sh $$@ $$(filter-out FORCE,$$^) flow/gds.py $(gds_blocks_$(1)) $(views_$(1)) \
	  -- "allow_empty $(gds_allow_empty)"

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds.sum
	@scripts/run_stage.sh $(1) gds $(BUILD) -- env GDS_DEF=$(BUILD)/$(1)/final.def GDS_OUT=$$@ \
	  GDS_MACROS="$(macros_$(1))" GDS_VIEWS="$(filter %.lef,$(views_$(1)))" GDS_BLOCKS="$(gds_blocks_$(1))" \
	  GDS_ALLOW_EMPTY="$(gds_allow_empty)" $(GDS_RUN) flow/gds.py

$(BUILD)/$(1)/stamps/picture.sum: $(BUILD)/$(1)/final.def FORCE
	@scripts/content_stamp.sh $$@ $$(filter-out FORCE,$$^) $(views_$(1)) scripts/layout_picture.tcl \
	  -- "width $(picture_width_$(1))" "layers $(picture_layers_$(1))" "wires $(picture_wires_$(1))"

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/stamps/picture.sum
	@scripts/run_stage.sh $(1) picture $(BUILD) -- env PICTURE_DEF=$(BUILD)/$(1)/final.def \
	  PICTURE_VIEWS="$(views_$(1))" PICTURE_MACROS="$(macros_$(1))" PICTURE_OUT=$$(abspath $$@) \
	  PICTURE_WIDTH=$(picture_width_$(1)) PICTURE_LAYERS="$(picture_layers_$(1))" \
	  PICTURE_WIRES=$(picture_wires_$(1)) $(PICTURE_RUN) scripts/layout_picture.tcl

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top, from the routed partition, one session for each mode and corner. The
# top is built with the functional views, and sign-off times its shift mode with the shift views.
$(BUILD)/$(PORT)/stamps/views.sum: $(BUILD)/$(PORT)/final.odb $(BUILD)/$(PORT)/final.spef FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^) $(call layout_scripts,$(PORT),views) \
	  $(wildcard $(SDC_DIR)/$(PORT).*.sdc $(SDC_DIR)/*.tcl)

$(port_views) &: $(BUILD)/$(PORT)/stamps/views.sum
	@$(foreach mode,$(view_modes),$(foreach corner,$(view_corners),scripts/run_stage.sh $(PORT) \
	  views-$(mode)-$(corner) $(BUILD) -- env $(call layout_env,$(PORT)) FLOW_SDC=$(SDC_DIR)/$(PORT).$(mode).views.sdc \
	  FLOW_VIEW_MODE=$(mode) FLOW_VIEW_CORNER=$(corner) $(LAYOUT_RUN) flow/views.tcl && )) true

# Hold cells on the PCS transmit outputs taken out of the top's final layout, into a database of its own.
# It names no prerequisite, so that it never starts a flow stage.
eco-txhold:
	@scripts/run_stage.sh $(TOP) tx_output_hold $(BUILD) -- env $(call layout_env,$(TOP)) $(LAYOUT_RUN) \
	  flow/tx_output_hold.tcl

# Sign-off: every level rebuilt to GDS where its sources changed, the sign-off command on each level in
# turn, the partition first since the top reads its verdict, then the project's own measurements. Every
# step runs, and the target fails if any of them failed.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
signoff_vars_fwd_port := -D build=$(BUILD)
signoff_vars_fwd_top := -D build=$(BUILD) -D port_views=$(BUILD)/$(PORT)/views

signoff:
	@$(MAKE) --no-print-directory gds pictures
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for level in $(LEVELS); do \
	  echo "[signoff] $$level"; \
	  vars="$(signoff_vars_fwd_port)"; [ $$level = $(TOP) ] && vars="$(signoff_vars_fwd_top)"; \
	  { $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --record $$vars --out $(BUILD)/signoff/$$level \
	    | tee $(BUILD)/signoff/$$level.log; } || true; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$level.log || status=1; \
	done; \
	scripts/group_slack.py --signoff $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	echo "[signoff] $$([ $$status -eq 0 ] && echo 'every level and measurement passed' || echo 'not signed off')"; \
	exit $$status

# Targets
.PHONY: synth-port place-port synth-top place-top synth place cts route eco finish views gds pictures flow-ci counts \
  clean-flow flow-check floorplan-check units test signoff handoff eco-txhold FORCE

synth-port: $(BUILD)/$(PORT)/synth.v
place-port: $(BUILD)/$(PORT)/place.odb
synth-top: $(BUILD)/$(TOP)/synth.v
place-top: $(BUILD)/$(TOP)/place.odb
synth: synth-port synth-top
place: place-port place-top
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route.odb)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco.odb)
views: $(port_views)
finish: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb) views
gds: finish $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.png)

# Both levels through detailed routing, with the partition's views that the top is built with
flow-ci: route finish pictures counts

counts: $(BUILD)/$(PORT)/synth.v $(BUILD)/$(TOP)/synth.v
	@scripts/cell_counts.sh $(BUILD) $(PORT) $(TOP)

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Flow results against the open items: router violations, unrouted nets, overflow, slack, constraints
flow-check: flow-ci
	@scripts/flow_check.py $(BUILD) $(LEVELS)

# Floorplan and scan targets on the placed levels, and the check's own failing case
floorplan_lefs_fwd_top := $(BUILD)/$(PORT)/views/$(PORT).lef
floorplan-check: place
	@$(foreach level,$(LEVELS),FLOORPLAN_LEVEL=$(level) FLOORPLAN_DEF=$(BUILD)/$(level)/place.def \
	  FLOORPLAN_LEFS="$(floorplan_lefs_$(level))" $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl && ) true
	@OPENROAD=$(OPENROAD) tests/check_floorplan_fails.sh

# Unit tests of the clock-crossing units, the partition and the top's units
units:
	@export SIM_RUN="$(SIM_RUN)" PLATFORM_DIR=$(PLATFORM_DIR); \
	  tests/units/run_cdc.sh && tests/units/run_port.sh && tests/units/run_top.sh

# Landing checks, the test command of the repository
test:
	@scripts/ci_test.sh

FORCE:
