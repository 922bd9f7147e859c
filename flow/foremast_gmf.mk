# Top-level flow of the product, foremast_gmf or foremast_gmf_n4

$(TOP_LEVEL)_TOP := $(TOP_LEVEL)
$(TOP_LEVEL)_SDC := constraints/foremast_gmf_func.sdc
$(TOP_LEVEL)_MACROS := fakeram7_256x32
$(TOP_LEVEL)_SIGNAL_LAYERS := M2-M7
$(TOP_LEVEL)_CLOCK_LAYERS := M6-M7
FOREMAST_GMF := $(BUILD)/$(TOP_LEVEL)
FOREMAST_GMF_STAMPS := $(FOREMAST_GMF)/stamps

# The partition enters as its abstract and its timing views
# Synthesis and the stages up to the repair on the extracted routes read its
# base views, written from its layout before the spare cells, and the spare
# cells' stage, the finish and the hand-off its final views. The spare flops
# moved the partition's latest clock arrival at SS by 1.4 ps, and as sinks
# of their own by 8 ps, which changed every stage of the top after
# synthesis (run spares-3).
$(TOP_LEVEL)_BLOCK_LEFS := $(BUILD)/$(BANK_LEVEL)/views/$(BANK_LEVEL).lef
$(TOP_LEVEL)_BLOCK_LIBS := $(BUILD)/$(BANK_LEVEL)/views/$(BANK_LEVEL)_CORNER.lib
FOREMAST_GMF_BASE_LEFS := $(BUILD)/$(BANK_LEVEL)/views/base/$(BANK_LEVEL).lef
FOREMAST_GMF_BASE_LIBS := $(BUILD)/$(BANK_LEVEL)/views/base/$(BANK_LEVEL)_CORNER.lib
FOREMAST_GMF_BANK_VIEWS := $(FOREMAST_GMF_BASE_LEFS) $(BUILD)/$(BANK_LEVEL)/views/base/$(BANK_LEVEL)_SS.lib
FOREMAST_GMF_BANK_CORNERS := $(foreach corner,$(FLOW_REPAIR_CORNERS),$(BUILD)/$(BANK_LEVEL)/views/base/$(BANK_LEVEL)_$(corner).lib)
FOREMAST_GMF_FINAL_VIEWS := $($(TOP_LEVEL)_BLOCK_LEFS) \
  $(foreach corner,$(FLOW_REPAIR_CORNERS),$(BUILD)/$(BANK_LEVEL)/views/$(BANK_LEVEL)_$(corner).lib)
$(TOP_LEVEL)_BLOCK_GDS := $(BUILD)/$(BANK_LEVEL)/6_final.gds

# The spine's RTL, package first; the partition is taken from its view
FOREMAST_GMF_RTL := $(addprefix $(PRODUCT_SOURCE),rtl/gmf_pkg.sv rtl/gmf_clock_gate.sv rtl/gmf_sync.sv \
  rtl/gmf_reset_sync.sv rtl/gmf_sram_256x32.sv rtl/gmf_reset.sv rtl/gmf_dispatch_ingress.sv \
  rtl/gmf_write_station.sv rtl/gmf_meta_loader.sv rtl/gmf_tile_mapper.sv rtl/gmf_tile_buffer.sv \
  rtl/gmf_gather.sv rtl/gmf_wsd_sequencer.sv rtl/gmf_scheduler.sv rtl/gmf_request_station.sv \
  rtl/gmf_response_lane.sv rtl/gmf_array_egress.sv rtl/gmf_reg_frontend.sv rtl/gmf_reg_file.sv \
  rtl/foremast_gmf.sv)

FOREMAST_GMF_PNR_SETTINGS = $(PNR_RUN) $($(TOP_LEVEL)_SIGNAL_LAYERS) $($(TOP_LEVEL)_CLOCK_LAYERS)

.PHONY: synth-$(TOP_LEVEL) floorplan-$(TOP_LEVEL) pdn-$(TOP_LEVEL) place-$(TOP_LEVEL) cts-$(TOP_LEVEL) \
  grt-$(TOP_LEVEL) route-$(TOP_LEVEL) eco-$(TOP_LEVEL) spares-$(TOP_LEVEL) finish-$(TOP_LEVEL) gds-$(TOP_LEVEL) \
  bumps-$(TOP_LEVEL)
synth-$(TOP_LEVEL): $(FOREMAST_GMF)/1_synth.v
floorplan-$(TOP_LEVEL): $(FOREMAST_GMF)/2_floorplan.odb
pdn-$(TOP_LEVEL): $(FOREMAST_GMF)/3_pdn.odb
place-$(TOP_LEVEL): $(FOREMAST_GMF)/4_place.odb
cts-$(TOP_LEVEL): $(FOREMAST_GMF)/5_1_cts.odb
grt-$(TOP_LEVEL): $(FOREMAST_GMF)/5_2_grt.odb
route-$(TOP_LEVEL): $(FOREMAST_GMF)/5_3_route.odb
eco-$(TOP_LEVEL): $(FOREMAST_GMF)/5_4_eco.odb
spares-$(TOP_LEVEL): $(FOREMAST_GMF)/5_5_spares.odb
finish-$(TOP_LEVEL): $(FOREMAST_GMF)/6_final.odb
gds-$(TOP_LEVEL): $(FOREMAST_GMF)/6_final.gds
bumps-$(TOP_LEVEL): signoff/$(TOP_LEVEL)_bumps.toml

# Synthesis
$(FOREMAST_GMF_STAMPS)/synth: FORCE $(PRODUCT_APPLIED) $(FOREMAST_GMF_RTL) $($(TOP_LEVEL)_SDC) $(BUILD)/$(BANK_LEVEL)/views/base/$(BANK_LEVEL)_SS.lib \
    $(TOOL_FILES)
	@$(call flow_stamp,$@,$(SYNTH_RUN) $($(TOP_LEVEL)_MACROS) $(PRODUCT_DEFINES),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/1_synth.v: $(FOREMAST_GMF_STAMPS)/synth
	set -o pipefail; mkdir -p $(FOREMAST_GMF)/logs && \
	$(SYNTH_RUN) -top $(TOP_LEVEL) -sdc $($(TOP_LEVEL)_SDC) -out $@ -report $(FOREMAST_GMF)/reports \
	  -macros '$($(TOP_LEVEL)_MACROS)' -extra_libs $(BUILD)/$(BANK_LEVEL)/views/base/$(BANK_LEVEL)_SS.lib \
	  -defines '$(PRODUCT_DEFINES)' -rtl '$(FOREMAST_GMF_RTL)' 2>&1 | tee $(FOREMAST_GMF)/logs/1_synth.log

# Floorplan, macros, pins, taps, scan flops and the port region
$(FOREMAST_GMF_STAMPS)/floorplan: FORCE $(FOREMAST_GMF)/1_synth.v $($(TOP_LEVEL)_SDC) $(FOREMAST_GMF_BANK_VIEWS) \
    $(FLOW_COMMON_TCL) flow/common/scan_swap.tcl flow/foremast_gmf/floorplan.tcl flow/foremast_gmf/macros.tcl \
    flow/foremast_gmf/pins.tcl flow/foremast_gmf/regions.tcl flow/foremast_gmf/straps.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(FOREMAST_GMF_PNR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/2_floorplan.odb: $(FOREMAST_GMF_STAMPS)/floorplan
	$(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/floorplan.tcl,2_floorplan)

# Power grid to M9 and the bump table
$(FOREMAST_GMF_STAMPS)/pdn: FORCE $(FOREMAST_GMF)/2_floorplan.odb $($(TOP_LEVEL)_SDC) $(FOREMAST_GMF_BANK_VIEWS) \
    $(FLOW_COMMON_TCL) flow/foremast_gmf/pdn.tcl flow/foremast_gmf/straps.tcl flow/foremast_gmf/bumps.tcl \
    $(TOOL_FILES)
	@$(call flow_stamp,$@,$(FOREMAST_GMF_PNR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/3_pdn.odb $(FOREMAST_GMF)/bumps.csv &: $(FOREMAST_GMF_STAMPS)/pdn
	$(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/pdn.tcl,3_pdn)

# Bump feed points for sign-off's drop analysis, kept with the configuration
signoff/$(TOP_LEVEL)_bumps.toml: $(FOREMAST_GMF)/3_pdn.odb
	cp $(FOREMAST_GMF)/bumps.toml $@

# Placement and the spine's scan chains
$(FOREMAST_GMF_STAMPS)/place: FORCE $(FOREMAST_GMF)/3_pdn.odb $($(TOP_LEVEL)_SDC) $(FOREMAST_GMF_BANK_VIEWS) \
    $(FLOW_COMMON_TCL) flow/common/scan_stitch.tcl flow/foremast_gmf/place.tcl flow/foremast_gmf/scan_chains.tcl \
    flow/foremast_gmf/port_buffers.tcl \
    $(TOOL_FILES)
	@$(call flow_stamp,$@,$(FOREMAST_GMF_PNR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/4_place.odb $(FOREMAST_GMF)/4_place.def &: $(FOREMAST_GMF_STAMPS)/place
	$(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/place.tcl,4_place)

# From the clock tree on, stages repair at both corners, time scan_en for
# hold (the SDC's flow mode)
FOREMAST_GMF_REPAIR_SETTINGS = $(FOREMAST_GMF_PNR_SETTINGS) $(FLOW_REPAIR_CORNERS) flow
$(TOP_LEVEL)_repair_env = export FLOW_CORNERS='$(FLOW_REPAIR_CORNERS)' FLOW_MODE=flow
FOREMAST_GMF_REPAIR_INPUTS := $($(TOP_LEVEL)_SDC) constraints/gmf_bank_clock.tcl $(FOREMAST_GMF_BANK_VIEWS) $(FOREMAST_GMF_BANK_CORNERS) \
  $(FLOW_COMMON_TCL) scripts/clock_insertion.tcl flow/foremast_gmf/insertion.tcl \
  flow/foremast_gmf/references.tcl $(TOOL_FILES)

# Clock trees and repair
$(FOREMAST_GMF_STAMPS)/cts: FORCE $(FOREMAST_GMF)/4_place.odb $(FOREMAST_GMF_REPAIR_INPUTS) flow/foremast_gmf/cts.tcl
	@$(call flow_stamp,$@,$(FOREMAST_GMF_REPAIR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/5_1_cts.odb: $(FOREMAST_GMF_STAMPS)/cts
	$($(TOP_LEVEL)_repair_env); $(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/cts.tcl,5_1_cts)

# Global route and repair on the routes
$(FOREMAST_GMF_STAMPS)/grt: FORCE $(FOREMAST_GMF)/5_1_cts.odb $(FOREMAST_GMF_REPAIR_INPUTS) flow/foremast_gmf/grt.tcl
	@$(call flow_stamp,$@,$(FOREMAST_GMF_REPAIR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/5_2_grt.odb: $(FOREMAST_GMF_STAMPS)/grt
	$($(TOP_LEVEL)_repair_env); $(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/grt.tcl,5_2_grt)

# Fill and detailed route
$(FOREMAST_GMF_STAMPS)/route: FORCE $(FOREMAST_GMF)/5_2_grt.odb $(FOREMAST_GMF_REPAIR_INPUTS) flow/common/route.tcl \
    flow/foremast_gmf/knots.tcl flow/foremast_gmf/route.tcl
	@$(call flow_stamp,$@,$(FOREMAST_GMF_REPAIR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/5_3_route.odb $(FOREMAST_GMF)/5_3_route.spef &: $(FOREMAST_GMF_STAMPS)/route
	$($(TOP_LEVEL)_repair_env); $(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/route.tcl,5_3_route)

# Repair on the extracted routes
$(FOREMAST_GMF_STAMPS)/eco: FORCE $(FOREMAST_GMF)/5_3_route.odb $(FOREMAST_GMF)/5_3_route.spef \
    $(FOREMAST_GMF_REPAIR_INPUTS) flow/common/route.tcl flow/common/eco.tcl flow/foremast_gmf/knots.tcl \
    flow/foremast_gmf/port_buffers.tcl flow/foremast_gmf/hold_trim.tcl flow/foremast_gmf/eco.tcl
	@$(call flow_stamp,$@,$(FOREMAST_GMF_REPAIR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/5_4_eco.odb: $(FOREMAST_GMF_STAMPS)/eco
	$($(TOP_LEVEL)_repair_env); $(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/eco.tcl,5_4_eco)

# Spare cells on the repaired layout
$(FOREMAST_GMF_STAMPS)/spares: FORCE $(FOREMAST_GMF)/5_4_eco.odb $(FOREMAST_GMF_REPAIR_INPUTS) $(FOREMAST_GMF_FINAL_VIEWS) \
    flow/common/route.tcl flow/common/eco.tcl flow/foremast_gmf/knots.tcl flow/common/scan_stitch.tcl \
    flow/common/spares.tcl flow/foremast_gmf/spares.tcl flow/foremast_gmf/add_spares.tcl
	@$(call flow_stamp,$@,$(FOREMAST_GMF_REPAIR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/5_5_spares.odb: $(FOREMAST_GMF_STAMPS)/spares
	$($(TOP_LEVEL)_repair_env); $(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/add_spares.tcl,5_5_spares)

# Final layout, netlist and parasitics
$(FOREMAST_GMF_STAMPS)/finish: FORCE $(FOREMAST_GMF)/5_5_spares.odb $(FOREMAST_GMF_REPAIR_INPUTS) $(FOREMAST_GMF_FINAL_VIEWS) \
    flow/common/route.tcl flow/common/finish.tcl flow/common/spares.tcl flow/foremast_gmf/finish.tcl
	@$(call flow_stamp,$@,$(FOREMAST_GMF_REPAIR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/6_final.odb $(FOREMAST_GMF)/6_final.def $(FOREMAST_GMF)/6_final.v $(FOREMAST_GMF)/6_final.spef &: \
    $(FOREMAST_GMF_STAMPS)/finish
	$($(TOP_LEVEL)_repair_env); $(call flow_pnr,$(TOP_LEVEL),flow/foremast_gmf/finish.tcl,6_final)

# The stages up to the repair read the partition's base views
$(addprefix $(FOREMAST_GMF)/,2_floorplan.odb 3_pdn.odb 4_place.odb 5_1_cts.odb 5_2_grt.odb 5_3_route.odb 5_4_eco.odb): \
  $(TOP_LEVEL)_BLOCK_LEFS = $(FOREMAST_GMF_BASE_LEFS)
$(addprefix $(FOREMAST_GMF)/,2_floorplan.odb 3_pdn.odb 4_place.odb 5_1_cts.odb 5_2_grt.odb 5_3_route.odb 5_4_eco.odb): \
  $(TOP_LEVEL)_BLOCK_LIBS = $(FOREMAST_GMF_BASE_LIBS)

# GDS with the kit's cells and the partition's layout
$(FOREMAST_GMF_STAMPS)/gds: FORCE $(FOREMAST_GMF)/6_final.def $($(TOP_LEVEL)_BLOCK_GDS) $($(TOP_LEVEL)_BLOCK_LEFS) \
    flow/common/stream.py
	@$(call flow_stamp,$@,$($(TOP_LEVEL)_MACROS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/6_final.gds: $(FOREMAST_GMF_STAMPS)/gds
	$(call flow_stream,$(TOP_LEVEL),6_final)
