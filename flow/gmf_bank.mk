# Partition flow of the product, gmf_bank or gmf_bank_n4

$(BANK_LEVEL)_TOP := $(BANK_LEVEL)
$(BANK_LEVEL)_SDC := constraints/gmf_bank.sdc
# The SDC sources the port budget table, which every stamp takes in too
$(BANK_LEVEL)_SDC_FILES := $($(BANK_LEVEL)_SDC) constraints/gmf_bank_budgets.tcl
$(BANK_LEVEL)_MACROS := fakeram_256x128 fakeram_256x64
$(BANK_LEVEL)_SIGNAL_LAYERS := M2-M6
$(BANK_LEVEL)_CLOCK_LAYERS := M5-M6
GMF_BANK := $(BUILD)/$(BANK_LEVEL)
GMF_BANK_STAMPS := $(GMF_BANK)/stamps

# The partition's RTL, package first
GMF_BANK_RTL := $(addprefix $(PRODUCT_SOURCE),rtl/gmf_pkg.sv rtl/gmf_clock_gate.sv rtl/gmf_sram_256x128.sv \
  rtl/gmf_sram_256x64.sv rtl/gmf_ecc_encode.sv rtl/gmf_ecc_decode.sv rtl/gmf_bank_queue.sv rtl/gmf_bank.sv)

GMF_BANK_VIEWS := $(GMF_BANK)/views/$(BANK_LEVEL).lef $(foreach corner,SS TT FF,$(GMF_BANK)/views/$(BANK_LEVEL)_$(corner).lib)
GMF_BANK_BASE_VIEWS := $(GMF_BANK)/views/base/$(BANK_LEVEL).lef $(foreach corner,SS TT FF,$(GMF_BANK)/views/base/$(BANK_LEVEL)_$(corner).lib)

GMF_BANK_PNR_SETTINGS = $(PNR_RUN) $($(BANK_LEVEL)_SIGNAL_LAYERS) $($(BANK_LEVEL)_CLOCK_LAYERS)

.PHONY: synth-$(BANK_LEVEL) floorplan-$(BANK_LEVEL) pdn-$(BANK_LEVEL) place-$(BANK_LEVEL) cts-$(BANK_LEVEL) grt-$(BANK_LEVEL) \
  route-$(BANK_LEVEL) eco-$(BANK_LEVEL) spares-$(BANK_LEVEL) finish-$(BANK_LEVEL) gds-$(BANK_LEVEL) views-$(BANK_LEVEL) base-views-$(BANK_LEVEL) \
  insertion-$(BANK_LEVEL)
synth-$(BANK_LEVEL): $(GMF_BANK)/1_synth.v
floorplan-$(BANK_LEVEL): $(GMF_BANK)/2_floorplan.odb
pdn-$(BANK_LEVEL): $(GMF_BANK)/3_pdn.odb
place-$(BANK_LEVEL): $(GMF_BANK)/4_place.odb
cts-$(BANK_LEVEL): $(GMF_BANK)/5_1_cts.odb
grt-$(BANK_LEVEL): $(GMF_BANK)/5_2_grt.odb
route-$(BANK_LEVEL): $(GMF_BANK)/5_3_route.odb
eco-$(BANK_LEVEL): $(GMF_BANK)/5_4_eco.odb
spares-$(BANK_LEVEL): $(GMF_BANK)/5_5_spares.odb
finish-$(BANK_LEVEL): $(GMF_BANK)/6_final.odb
gds-$(BANK_LEVEL): $(GMF_BANK)/6_final.gds
views-$(BANK_LEVEL): $(GMF_BANK_VIEWS)
base-views-$(BANK_LEVEL): $(GMF_BANK_BASE_VIEWS)

# Synthesis
$(GMF_BANK_STAMPS)/synth: FORCE $(PRODUCT_APPLIED) $(GMF_BANK_RTL) $($(BANK_LEVEL)_SDC_FILES) $(TOOL_FILES)
	@$(call flow_stamp,$@,$(SYNTH_RUN) $($(BANK_LEVEL)_MACROS) $(PRODUCT_DEFINES),$(filter-out FORCE,$^))

$(GMF_BANK)/1_synth.v: $(GMF_BANK_STAMPS)/synth
	set -o pipefail; mkdir -p $(GMF_BANK)/logs && \
	$(SYNTH_RUN) -top $(BANK_LEVEL) -sdc $($(BANK_LEVEL)_SDC) -out $@ -report $(GMF_BANK)/reports \
	  -macros '$($(BANK_LEVEL)_MACROS)' -defines '$(PRODUCT_DEFINES)' -rtl '$(GMF_BANK_RTL)' 2>&1 | tee $(GMF_BANK)/logs/1_synth.log

# Floorplan, SRAMs, pins, taps and scan flops
$(GMF_BANK_STAMPS)/floorplan: FORCE $(GMF_BANK)/1_synth.v $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/common/scan_swap.tcl flow/gmf_bank/floorplan.tcl flow/gmf_bank/macros.tcl \
    flow/gmf_bank/pins.tcl flow/gmf_bank/straps.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS),$(filter-out FORCE,$^))

$(GMF_BANK)/2_floorplan.odb: $(GMF_BANK_STAMPS)/floorplan
	$(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/floorplan.tcl,2_floorplan)

# Power grid
$(GMF_BANK_STAMPS)/pdn: FORCE $(GMF_BANK)/2_floorplan.odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/gmf_bank/pdn.tcl flow/gmf_bank/straps.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS),$(filter-out FORCE,$^))

$(GMF_BANK)/3_pdn.odb: $(GMF_BANK_STAMPS)/pdn
	$(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/pdn.tcl,3_pdn)

# Placement and scan chains
$(GMF_BANK_STAMPS)/place: FORCE $(GMF_BANK)/3_pdn.odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/common/scan_stitch.tcl flow/gmf_bank/place.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS),$(filter-out FORCE,$^))

$(GMF_BANK)/4_place.odb $(GMF_BANK)/4_place.def &: $(GMF_BANK_STAMPS)/place
	$(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/place.tcl,4_place)

# Clock tree and repair at both corners
$(GMF_BANK_STAMPS)/cts: FORCE $(GMF_BANK)/4_place.odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/common/clock.tcl scripts/clock_insertion.tcl flow/gmf_bank/cts.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS),$(filter-out FORCE,$^))

$(GMF_BANK)/5_1_cts.odb: $(GMF_BANK_STAMPS)/cts
	export FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)'; $(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/cts.tcl,5_1_cts)

# Global route and repair on the routes
$(GMF_BANK_STAMPS)/grt: FORCE $(GMF_BANK)/5_1_cts.odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/gmf_bank/grt.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS),$(filter-out FORCE,$^))

$(GMF_BANK)/5_2_grt.odb: $(GMF_BANK_STAMPS)/grt
	export FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)'; $(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/grt.tcl,5_2_grt)

# Fill and detailed route
$(GMF_BANK_STAMPS)/route: FORCE $(GMF_BANK)/5_2_grt.odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/common/route.tcl flow/gmf_bank/route.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS),$(filter-out FORCE,$^))

$(GMF_BANK)/5_3_route.odb: $(GMF_BANK_STAMPS)/route
	export FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)'; $(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/route.tcl,5_3_route)

# Hold repair on the extracted routes
$(GMF_BANK_STAMPS)/eco: FORCE $(GMF_BANK)/5_3_route.odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/common/route.tcl flow/common/eco.tcl flow/gmf_bank/eco.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS),$(filter-out FORCE,$^))

$(GMF_BANK)/5_4_eco.odb: $(GMF_BANK_STAMPS)/eco
	export FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)'; $(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/eco.tcl,5_4_eco)

# Spare cells on the repaired layout
$(GMF_BANK_STAMPS)/spares: FORCE $(GMF_BANK)/5_4_eco.odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/common/route.tcl flow/common/eco.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
    flow/gmf_bank/spares.tcl flow/gmf_bank/add_spares.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS),$(filter-out FORCE,$^))

$(GMF_BANK)/5_5_spares.odb: $(GMF_BANK_STAMPS)/spares
	export FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)'; $(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/add_spares.tcl,5_5_spares)

# Final layout, netlist and parasitics
GMF_BANK_FINISH_FILES := $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) flow/common/route.tcl flow/common/finish.tcl \
  flow/common/spares.tcl scripts/clock_insertion.tcl flow/gmf_bank/finish.tcl $(TOOL_FILES)
$(GMF_BANK_STAMPS)/finish: FORCE $(GMF_BANK)/5_5_spares.odb $(GMF_BANK_FINISH_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS),$(filter-out FORCE,$^))

$(GMF_BANK)/6_final.odb $(GMF_BANK)/6_final.def $(GMF_BANK)/6_final.v $(GMF_BANK)/6_final.spef &: $(GMF_BANK_STAMPS)/finish
	export FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)'; $(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/finish.tcl,6_final)

# The layout before the spare cells, finished alike, whose views the top is
# built against
$(GMF_BANK_STAMPS)/base: FORCE $(GMF_BANK)/5_4_eco.odb $(GMF_BANK_FINISH_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS),$(filter-out FORCE,$^))

$(GMF_BANK)/6_base.odb $(GMF_BANK)/6_base.spef &: $(GMF_BANK_STAMPS)/base
	export FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)' FLOW_FINISH_FROM=5_4_eco FLOW_FINISH_TO=6_base; \
	$(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/finish.tcl,6_base)

# GDS with the kit's cells
$(GMF_BANK_STAMPS)/gds: FORCE $(GMF_BANK)/6_final.def flow/common/stream.py
	@$(call flow_stamp,$@,$($(BANK_LEVEL)_MACROS),$(filter-out FORCE,$^))

$(GMF_BANK)/6_final.gds: $(GMF_BANK_STAMPS)/gds
	$(call flow_stream,$(BANK_LEVEL),6_final)

# Insertion delay of the final layout at SS
INSERTION_LIMIT ?= 250
insertion-$(BANK_LEVEL): $(GMF_BANK)/6_final.odb
	export FLOW_CORNERS=SS INSERTION_STAGE=6_final INSERTION_LIMIT=$(INSERTION_LIMIT); \
	$(call flow_pnr,$(BANK_LEVEL),scripts/clock_insertion.tcl,insertion)

# Views for the top, one session for each corner
# They are written from the newest layout, the final one once it exists,
# and the base views from the layout before the spare cells.
GMF_BANK_VIEW_STAGE ?= 6_final
$(GMF_BANK_STAMPS)/views: FORCE $(GMF_BANK)/$(GMF_BANK_VIEW_STAGE).odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/gmf_bank/views.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) $(GMF_BANK_VIEW_STAGE),$(filter-out FORCE,$^))

$(GMF_BANK_VIEWS) &: $(GMF_BANK_STAMPS)/views
	set -e; for corner in SS TT FF; do \
	  export FLOW_CORNERS=$$corner FLOW_VIEW_STAGE=$(GMF_BANK_VIEW_STAGE) FLOW_VIEW_DIR=$(GMF_BANK)/views; \
	  $(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/views.tcl,views_$$corner); \
	done

$(GMF_BANK_STAMPS)/base_views: FORCE $(GMF_BANK)/6_base.odb $($(BANK_LEVEL)_SDC_FILES) $(FLOW_COMMON_TCL) \
    flow/gmf_bank/views.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(GMF_BANK_PNR_SETTINGS) 6_base,$(filter-out FORCE,$^))

$(GMF_BANK_BASE_VIEWS) &: $(GMF_BANK_STAMPS)/base_views
	set -e; for corner in SS TT FF; do \
	  export FLOW_CORNERS=$$corner FLOW_VIEW_STAGE=6_base FLOW_VIEW_DIR=$(GMF_BANK)/views/base; \
	  $(call flow_pnr,$(BANK_LEVEL),flow/gmf_bank/views.tcl,base_views_$$corner); \
	done
