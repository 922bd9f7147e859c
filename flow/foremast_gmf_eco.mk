# foremast_gmf_eco: release 1.4, the changes of eco/ in metal alone on release 1.2's top

# Release 1.2's RTL, bench and flow stay as they are. The change is a patch
# in eco/, applied to a copy under BUILD (flow/product.mk), and the ECO stage edits release
# 1.2's final top layout.
FOREMAST_GMF_ECO := $(BUILD)/foremast_gmf_eco
FOREMAST_GMF_ECO_STAMPS := $(FOREMAST_GMF_ECO)/stamps
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(FOREMAST_GMF_RTL))

# Release 1.2's digests of each level's final layout, netlist and GDS
ECO_BASE_DIGESTS := runs/release_1.2.sha256
ECO_BASE_FILES = $(foreach level,gmf_bank foremast_gmf,$(foreach file,6_final.def 6_final.v 6_final.gds,$(BUILD)/$(level)/$(file)))

.PHONY: synth-foremast_gmf_eco eco-check-base eco-foremast_gmf_eco gds-foremast_gmf_eco release-digests

synth-foremast_gmf_eco: $(FOREMAST_GMF_ECO)/1_synth.v
eco-foremast_gmf_eco: $(FOREMAST_GMF_ECO)/6_final.def
gds-foremast_gmf_eco: $(FOREMAST_GMF_ECO)/6_final.gds

# Reference netlist: the patched RTL, synthesised as release 1.2's top was
$(FOREMAST_GMF_ECO_STAMPS)/synth: FORCE $(ECO_SOURCE)/applied $(foremast_gmf_SDC) $(BUILD)/gmf_bank/views/base/gmf_bank_SS.lib \
    $(TOOL_FILES)
	@$(call flow_stamp,$@,$(SYNTH_RUN) $(foremast_gmf_MACROS),$(filter-out FORCE,$^) $(ECO_RTL))

$(FOREMAST_GMF_ECO)/1_synth.v: $(FOREMAST_GMF_ECO_STAMPS)/synth
	set -o pipefail; mkdir -p $(FOREMAST_GMF_ECO)/logs && \
	$(SYNTH_RUN) -top foremast_gmf -sdc $(foremast_gmf_SDC) -out $@ -report $(FOREMAST_GMF_ECO)/reports \
	  -macros '$(foremast_gmf_MACROS)' -extra_libs $(BUILD)/gmf_bank/views/base/gmf_bank_SS.lib \
	  -rtl '$(ECO_RTL)' 2>&1 | tee $(FOREMAST_GMF_ECO)/logs/1_synth.log

# Stop unless the base is release 1.2 byte for byte
eco-check-base:
	@test -s $(ECO_BASE_DIGESTS) || { echo "eco: FAIL  no digests in $(ECO_BASE_DIGESTS)"; exit 1; }
	@grep -v '^#' $(ECO_BASE_DIGESTS) | while read -r digest name; do echo "$$digest  $(BUILD)/$$name"; done | \
	  sha256sum --quiet -c - || { echo "eco: FAIL  the base differs from release 1.2's digests"; exit 1; }
	@echo "eco: the base equals release 1.2's digests"

# The change, connected on the base with spare cells and routed in metal
FOREMAST_GMF_ECO_INPUTS := $(ECO_BASE_FILES) $(ECO_BASE_DIGESTS) $(foremast_gmf_SDC) $(FOREMAST_GMF_FINAL_VIEWS) \
  $(FLOW_COMMON_TCL) flow/foremast_gmf/references.tcl flow/foremast_gmf_eco/edit.tcl \
  flow/foremast_gmf_eco/hold.tcl flow/foremast_gmf_eco/splice.py flow/foremast_gmf_eco/finish.tcl $(TOOL_FILES)
$(FOREMAST_GMF_ECO_STAMPS)/eco: FORCE $(FOREMAST_GMF_ECO_INPUTS)
	@$(call flow_stamp,$@,$(FOREMAST_GMF_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS),$(filter-out FORCE,$^))

foremast_gmf_eco_env = $(call flow_env,foremast_gmf) FLOW_DIR=$(FOREMAST_GMF_ECO) FLOW_BASE=$(FOREMAST_GMF) \
  FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)' FLOW_MODE=flow
$(FOREMAST_GMF_ECO)/6_final.def $(FOREMAST_GMF_ECO)/6_final.v $(FOREMAST_GMF_ECO)/6_final.spef &: \
    $(FOREMAST_GMF_ECO_STAMPS)/eco
	$(MAKE) --no-print-directory eco-check-base
	set -o pipefail; mkdir -p $(FOREMAST_GMF_ECO)/logs && \
	$(foremast_gmf_eco_env) $(PNR_RUN) flow/foremast_gmf_eco/edit.tcl 2>&1 | tee $(FOREMAST_GMF_ECO)/logs/6_1_edit.log && \
	$(foremast_gmf_eco_env) $(PNR_RUN) flow/foremast_gmf_eco/hold.tcl 2>&1 | tee $(FOREMAST_GMF_ECO)/logs/6_2_route.log && \
	python3 flow/foremast_gmf_eco/splice.py $(FOREMAST_GMF_ECO)/6_1_edit.def $(FOREMAST_GMF_ECO)/6_2_route.def \
	  $(FOREMAST_GMF_ECO)/changed_nets.txt $(FOREMAST_GMF_ECO)/6_final.def 2>&1 | tee $(FOREMAST_GMF_ECO)/logs/6_3_splice.log && \
	$(foremast_gmf_eco_env) $(PNR_RUN) flow/foremast_gmf_eco/finish.tcl 2>&1 | tee $(FOREMAST_GMF_ECO)/logs/6_final.log

# GDS with the kit's cells and the partition's layout
foremast_gmf_eco_TOP := foremast_gmf
foremast_gmf_eco_SDC := $(foremast_gmf_SDC)
foremast_gmf_eco_SIGNAL_LAYERS := $(foremast_gmf_SIGNAL_LAYERS)
foremast_gmf_eco_CLOCK_LAYERS := $(foremast_gmf_CLOCK_LAYERS)
foremast_gmf_eco_BLOCK_LIBS = $(foremast_gmf_BLOCK_LIBS)
foremast_gmf_eco_MACROS := $(foremast_gmf_MACROS)
foremast_gmf_eco_BLOCK_LEFS = $(foremast_gmf_BLOCK_LEFS)
foremast_gmf_eco_BLOCK_GDS = $(foremast_gmf_BLOCK_GDS)
$(FOREMAST_GMF_ECO_STAMPS)/gds: FORCE $(FOREMAST_GMF_ECO)/6_final.def $(foremast_gmf_BLOCK_GDS) $(foremast_gmf_BLOCK_LEFS) \
    flow/common/stream.py
	@$(call flow_stamp,$@,$(foremast_gmf_MACROS),$(filter-out FORCE,$^))

$(FOREMAST_GMF_ECO)/6_final.gds: $(FOREMAST_GMF_ECO_STAMPS)/gds
	$(call flow_stream,foremast_gmf_eco,6_final)
