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

# Level settings for the stage scripts
# A level LEVEL sets LEVEL_TOP, LEVEL_SDC, LEVEL_MACROS, LEVEL_SIGNAL_LAYERS
# and LEVEL_CLOCK_LAYERS (as M2-M6), and may set LEVEL_BLOCK_LEFS and
# LEVEL_BLOCK_LIBS (CORNER stands for SS, TT or FF).
flow_env = FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_TOP=$($(1)_TOP) FLOW_SDC=$($(1)_SDC) \
  FLOW_SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) FLOW_CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
  FLOW_MACROS='$($(1)_MACROS)' FLOW_BLOCK_LEFS='$($(1)_BLOCK_LEFS)' FLOW_BLOCK_LIBS='$($(1)_BLOCK_LIBS)'

# Run one stage script of a level in the router, with its log
# $(call flow_pnr,LEVEL,SCRIPT,LOG NAME)
flow_pnr = set -o pipefail; mkdir -p $(BUILD)/$(1)/logs && \
  $(call flow_env,$(1)) $(PNR_RUN) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log

# Scripts that every stage reads
FLOW_COMMON_TCL := flow/common/setup.tcl flow/common/report.tcl
