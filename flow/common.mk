# Flow rules for both levels

BUILD ?= build
FLOW_THREADS ?= 4
export FLOW_THREADS

# Content stamps
# A stage's output depends only on its stamp. The stamp rule runs every time,
# hashes the stage's settings and the content of its inputs, and rewrites the
# stamp only when that hash changes, so a stage reruns when the content of a
# script, setting, netlist, RTL file or SDC changes, and never for a date.
# $(call flow_stamp,STAMP,SETTINGS,FILES)
flow_stamp = mkdir -p $(dir $(1)) && \
  { printf '%s\n' '$(2)'; sha256sum $(3); } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "flow: $(notdir $(1)) changed"; fi

.PHONY: FORCE
FORCE:

# A stage that fails its own checks leaves no output that looks current
.DELETE_ON_ERROR:

# Level settings for the stage scripts
# A level LEVEL sets LEVEL_TOP, LEVEL_SDC, LEVEL_MACROS, LEVEL_SIGNAL_LAYERS
# and LEVEL_CLOCK_LAYERS (as M2-M6), and may set LEVEL_BLOCK_LEFS and
# LEVEL_BLOCK_LIBS (CORNER stands for SS, TT or FF).
flow_env = FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_TOP=$($(1)_TOP) FLOW_SDC=$($(1)_SDC) \
  FLOW_SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) FLOW_CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
  FLOW_MACROS='$($(1)_MACROS)' FLOW_BLOCK_LEFS='$($(1)_BLOCK_LEFS)' FLOW_BLOCK_LIBS='$($(1)_BLOCK_LIBS)' \
  FLOW_HOOKS='$(PNR_HOOKS)'

# Run one stage script of a level in the router, with its log
# $(call flow_pnr,LEVEL,SCRIPT,LOG NAME)
flow_pnr = set -o pipefail; mkdir -p $(BUILD)/$(1)/logs && \
  $(call flow_env,$(1)) $(PNR_RUN) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log

# Corners loaded where timing is repaired, from the clock tree on
FLOW_REPAIR_CORNERS ?= SS FF

# Stream a level's final DEF to GDS with the kit's cells, in KLayout
# $(call flow_stream,LEVEL,STAGE)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
flow_stream = set -o pipefail; mkdir -p $(BUILD)/$(1)/logs && \
  klayout -zz -r flow/common/stream.py -rd source=$(BUILD)/$(1)/$(2).def -rd target=$(BUILD)/$(1)/$(2).gds \
    -rd top=$($(1)_TOP) -rd empty='fakeram*' \
    -rd lefs='$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
      $(foreach macro,$($(1)_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef) $($(1)_BLOCK_LEFS)' \
    -rd cells='$(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)' \
    -rd blocks='$($(1)_BLOCK_GDS)' \
    2>&1 | tee $(BUILD)/$(1)/logs/$(2)_gds.log

# Scripts that every stage reads
FLOW_COMMON_TCL := flow/common/setup.tcl flow/common/report.tcl $(PNR_HOOKS)
