# foremast_gmf top-level flow

foremast_gmf_TOP := foremast_gmf
foremast_gmf_SDC := constraints/foremast_gmf_func.sdc
foremast_gmf_MACROS := fakeram7_256x32
foremast_gmf_SIGNAL_LAYERS := M2-M7
foremast_gmf_CLOCK_LAYERS := M4-M7
FOREMAST_GMF := $(BUILD)/foremast_gmf
FOREMAST_GMF_STAMPS := $(FOREMAST_GMF)/stamps

# The partition enters as its abstract and its timing views
foremast_gmf_BLOCK_LEFS := $(BUILD)/gmf_bank/views/gmf_bank.lef
foremast_gmf_BLOCK_LIBS := $(BUILD)/gmf_bank/views/gmf_bank_CORNER.lib
FOREMAST_GMF_BANK_VIEWS := $(BUILD)/gmf_bank/views/gmf_bank.lef $(BUILD)/gmf_bank/views/gmf_bank_SS.lib

# The spine's RTL, package first; gmf_bank is taken from its view
FOREMAST_GMF_RTL := rtl/gmf_pkg.sv rtl/gmf_clock_gate.sv rtl/gmf_sync.sv rtl/gmf_reset_sync.sv \
  rtl/gmf_sram_256x32.sv rtl/gmf_reset.sv rtl/gmf_dispatch_ingress.sv rtl/gmf_write_station.sv \
  rtl/gmf_meta_loader.sv rtl/gmf_tile_mapper.sv rtl/gmf_tile_buffer.sv rtl/gmf_gather.sv \
  rtl/gmf_wsd_sequencer.sv rtl/gmf_scheduler.sv rtl/gmf_request_station.sv rtl/gmf_response_lane.sv \
  rtl/gmf_array_egress.sv rtl/gmf_reg_frontend.sv rtl/gmf_reg_file.sv rtl/foremast_gmf.sv

FOREMAST_GMF_PNR_SETTINGS = $(PNR_RUN) $(foremast_gmf_SIGNAL_LAYERS) $(foremast_gmf_CLOCK_LAYERS)

.PHONY: synth-foremast_gmf floorplan-foremast_gmf pdn-foremast_gmf place-foremast_gmf
synth-foremast_gmf: $(FOREMAST_GMF)/1_synth.v
floorplan-foremast_gmf: $(FOREMAST_GMF)/2_floorplan.odb
pdn-foremast_gmf: $(FOREMAST_GMF)/3_pdn.odb
place-foremast_gmf: $(FOREMAST_GMF)/4_place.odb

# Synthesis
$(FOREMAST_GMF_STAMPS)/synth: FORCE $(FOREMAST_GMF_RTL) $(foremast_gmf_SDC) $(BUILD)/gmf_bank/views/gmf_bank_SS.lib \
    $(TOOL_FILES)
	@$(call flow_stamp,$@,$(SYNTH_RUN) $(foremast_gmf_MACROS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/1_synth.v: $(FOREMAST_GMF_STAMPS)/synth
	set -o pipefail; mkdir -p $(FOREMAST_GMF)/logs && \
	$(SYNTH_RUN) -top foremast_gmf -sdc $(foremast_gmf_SDC) -out $@ -report $(FOREMAST_GMF)/reports \
	  -macros '$(foremast_gmf_MACROS)' -extra_libs $(BUILD)/gmf_bank/views/gmf_bank_SS.lib \
	  -rtl '$(FOREMAST_GMF_RTL)' 2>&1 | tee $(FOREMAST_GMF)/logs/1_synth.log

# Floorplan, macros, pins, taps, scan flops and the port region
$(FOREMAST_GMF_STAMPS)/floorplan: FORCE $(FOREMAST_GMF)/1_synth.v $(foremast_gmf_SDC) $(FOREMAST_GMF_BANK_VIEWS) \
    $(FLOW_COMMON_TCL) flow/common/scan_swap.tcl flow/foremast_gmf/floorplan.tcl flow/foremast_gmf/macros.tcl \
    flow/foremast_gmf/pins.tcl flow/foremast_gmf/regions.tcl flow/foremast_gmf/straps.tcl $(TOOL_FILES)
	@$(call flow_stamp,$@,$(FOREMAST_GMF_PNR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/2_floorplan.odb: $(FOREMAST_GMF_STAMPS)/floorplan
	$(call flow_pnr,foremast_gmf,flow/foremast_gmf/floorplan.tcl,2_floorplan)

# Power grid to M9 and the bump table
$(FOREMAST_GMF_STAMPS)/pdn: FORCE $(FOREMAST_GMF)/2_floorplan.odb $(foremast_gmf_SDC) $(FOREMAST_GMF_BANK_VIEWS) \
    $(FLOW_COMMON_TCL) flow/foremast_gmf/pdn.tcl flow/foremast_gmf/straps.tcl flow/foremast_gmf/bumps.tcl \
    $(TOOL_FILES)
	@$(call flow_stamp,$@,$(FOREMAST_GMF_PNR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/3_pdn.odb $(FOREMAST_GMF)/bumps.csv &: $(FOREMAST_GMF_STAMPS)/pdn
	$(call flow_pnr,foremast_gmf,flow/foremast_gmf/pdn.tcl,3_pdn)

# Placement and the spine's scan chains
$(FOREMAST_GMF_STAMPS)/place: FORCE $(FOREMAST_GMF)/3_pdn.odb $(foremast_gmf_SDC) $(FOREMAST_GMF_BANK_VIEWS) \
    $(FLOW_COMMON_TCL) flow/common/scan_stitch.tcl flow/foremast_gmf/place.tcl flow/foremast_gmf/scan_chains.tcl \
    $(TOOL_FILES)
	@$(call flow_stamp,$@,$(FOREMAST_GMF_PNR_SETTINGS),$(filter-out FORCE,$^))

$(FOREMAST_GMF)/4_place.odb $(FOREMAST_GMF)/4_place.def &: $(FOREMAST_GMF_STAMPS)/place
	$(call flow_pnr,foremast_gmf,flow/foremast_gmf/place.tcl,4_place)
