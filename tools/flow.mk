# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Pin the thread count so that every run repeats
FLOW_THREADS ?= 8

SYNTH_RUN = $(GATESYN) tools/synth.tcl
LAYOUT_RUN = $(LAYPNR) -threads $(FLOW_THREADS) -no_splash -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(FLOW_THREADS) -no_splash -exit
GDS_RUN = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r

# Tool-specific commands that the stage scripts source when a file is present
FLOW_HOOKS = tools/hooks

# Layout sessions of the measuring scripts
MEASURE_RUN = $(LAYPNR) -threads $(MEASURE_THREADS) -no_splash -exit

# Layout sessions of the hand-off (scripts/handoff.mk): the top's abstract and timing views, the constraints
# resolved on the final layouts, their read-back and the hold-cell report. None of them changes a layout,
# so the thread count sets only the speed.
HANDOFF_THREADS ?= 2
HANDOFF_RUN = $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit
