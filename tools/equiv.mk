# Equivalence of each level's final netlist to its RTL

# The check never builds a layout. It reads the netlist that the flow left,
# and a missing one fails.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_STAGE ?= 6_final
EQUIV_WALL ?= 1800
EQUIV_RUN := tools/equiv/check.sh

# Libraries of the cells at SS, as synthesis reads them
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
equiv_libs = $(EQUIV_CELL_LIBS) $(foreach macro,$($(1)_MACROS),$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib) \
  $($(1)_EQUIV_BLOCK_LIBS)

# Settings of each level
# Scan is held off and its outputs are left out, because the chains are
# stitched after synthesis. At the top the partition enters by its SS view,
# as in synthesis, so it is compared at its pins like an SRAM.
$(BANK_LEVEL)_EQUIV_RTL = $(GMF_BANK_RTL)
$(BANK_LEVEL)_EQUIV_CLOCKS := clk
$(BANK_LEVEL)_EQUIV_CONSTANTS := scan_en
$(TOP_LEVEL)_EQUIV_RTL = $(FOREMAST_GMF_RTL)
$(TOP_LEVEL)_EQUIV_BLOCK_LIBS = $(BUILD)/$(BANK_LEVEL)/views/$(BANK_LEVEL)_SS.lib
$(TOP_LEVEL)_EQUIV_CLOCKS := clk reg_clk
$(TOP_LEVEL)_EQUIV_CONSTANTS := scan_en test_mode
EQUIV_REMOVED := scan_out

# The ECO's layout, which only the eight-bank product has, is compared with
# the patched RTL, with the patched RTL's synthesis stages as hints. The
# spare flop that the ECO takes for the new register gets that register's
# name in the compared copy, since the checker pairs registers by name.
foremast_gmf_eco_EQUIV_RTL = $(ECO_RTL)
foremast_gmf_eco_EQUIV_STAGES = $(BUILD)/foremast_gmf_eco/1_synth_stages
foremast_gmf_eco_EQUIV_RENAMED := spare_loader_0_flop0=u_reg_file.inject_written$$_DFF_P_
foremast_gmf_eco_EQUIV_BLOCK_LIBS = $(foremast_gmf_EQUIV_BLOCK_LIBS)
foremast_gmf_eco_EQUIV_CLOCKS := $(foremast_gmf_EQUIV_CLOCKS)
foremast_gmf_eco_EQUIV_CONSTANTS := $(foremast_gmf_EQUIV_CONSTANTS)

# $(call equiv_env,LEVEL,NAME,NETLIST)
equiv_env = EQUIV_NAME=$(2) EQUIV_TOP=$($(1)_TOP) EQUIV_NETLIST=$(3) \
  EQUIV_STAGES=$(or $($(1)_EQUIV_STAGES),$(BUILD)/$(1)/1_synth_stages) EQUIV_RTL='$($(1)_EQUIV_RTL)' EQUIV_LIBS='$(call equiv_libs,$(1))' \
  EQUIV_CLOCKS='$($(1)_EQUIV_CLOCKS)' \
  EQUIV_CONSTANTS='$($(1)_EQUIV_CONSTANTS)' EQUIV_REMOVED='$(EQUIV_REMOVED)' EQUIV_RENAMED='$($(1)_EQUIV_RENAMED)' \
  EQUIV_WORK=$(EQUIV_DIR)/$(2) EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(FLOW_THREADS) \
  EQUIV_SYNTH=$(SYNTH) EQUIV_CHECKER=$(EQUIV)$(if $(PRODUCT_DEFINES), EQUIV_DEFINES='$(PRODUCT_DEFINES)')

EQUIV_TARGETS := $(addprefix equiv-,$(BANK_LEVEL) $(TOP_LEVEL) $(if $(FOREMAST_GMF_ECO),foremast_gmf_eco))
.PHONY: equiv $(EQUIV_TARGETS) equiv-selftest

equiv: equiv-$(BANK_LEVEL) equiv-$(TOP_LEVEL)

$(EQUIV_TARGETS): equiv-%: $(PRODUCT_APPLIED)
	@$(call equiv_env,$*,$*,$(BUILD)/$*/$(EQUIV_STAGE).v) $(EQUIV_RUN)

# Show that the check fails on a damaged partition
# The first XNOR2 of the netlist becomes an XOR2 of the same drive, and the
# target passes only when the checker finds the two unequal (exit 1).
EQUIV_DAMAGED := $(EQUIV_DIR)/selftest/$(BANK_LEVEL)_damaged.v
EQUIV_BANK_NETLIST := $(BUILD)/$(BANK_LEVEL)/$(EQUIV_STAGE).v
equiv-selftest:
	@test -s $(EQUIV_BANK_NETLIST) || \
	  { echo "equiv: FAIL selftest no netlist $(EQUIV_BANK_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(EQUIV_DAMAGED))
	@sed -E '0,/ XNOR2x([12])_ASAP7_75t_/s// XOR2x\1_ASAP7_75t_/' $(EQUIV_BANK_NETLIST) > $(EQUIV_DAMAGED)
	@changed=$$(diff $(EQUIV_BANK_NETLIST) $(EQUIV_DAMAGED) | grep -c '^>'); \
	  diff $(EQUIV_BANK_NETLIST) $(EQUIV_DAMAGED) | grep '^[<>]' | sed 's/^/equiv: selftest /'; \
	  test "$$changed" -eq 1 || { echo "equiv: FAIL selftest $$changed lines changed, not one"; exit 1; }
	@$(call equiv_env,$(BANK_LEVEL),selftest,$(EQUIV_DAMAGED)) EQUIV_EXPECT=unequal $(EQUIV_RUN)
