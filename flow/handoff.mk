# Hand-off views of both levels and of the ECO's top

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := gmf_bank foremast_gmf foremast_gmf_eco
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(FLOW_COMMON_TCL) flow/common/route.tcl flow/common/handoff.tcl $(TOOL_FILES)

# Constraints of each mode
gmf_bank_HANDOFF_SDC_func := constraints/gmf_bank.sdc
gmf_bank_HANDOFF_SDC_shift := constraints/gmf_bank.sdc
foremast_gmf_HANDOFF_SDC_func := constraints/foremast_gmf_func.sdc
foremast_gmf_HANDOFF_SDC_shift := constraints/foremast_gmf_shift.sdc
foremast_gmf_eco_HANDOFF_SDC_func := constraints/foremast_gmf_func.sdc
foremast_gmf_eco_HANDOFF_SDC_shift := constraints/foremast_gmf_shift.sdc

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# Parasitics
# Sign-off's extraction of a corner is copied in where its run has left one,
# and otherwise a session of its own extracts the routed database.
handoff_signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
handoff_signoff_corners = $(strip $(foreach corner,$(HANDOFF_CORNERS),$(if $(wildcard $(call handoff_signoff_spef,$(1),$(corner))),$(corner))))
handoff_extracted_corners = $(filter-out $(call handoff_signoff_corners,$(1)),$(HANDOFF_CORNERS))
handoff_from_signoff = $(filter $(2),$(call handoff_signoff_corners,$(1)))
handoff_spef_source = $(if $(handoff_from_signoff),$(call handoff_signoff_spef,$(1),$(2)),$(HANDOFF)/work/$(1)_$(2).spef)

# The partition's views that the top's sessions read at a corner
handoff_block_views = $($(1)_BLOCK_LEFS) $(subst CORNER,$(2),$($(1)_BLOCK_LIBS))

# Run one session of handoff.tcl for a level
# $(call handoff_pnr,LEVEL,TASK,CORNER,MODE,LOG NAME)
handoff_pnr = export FLOW_CORNERS=$(3) FLOW_MODE=$(4) HANDOFF_TASK=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) \
  HANDOFF_WORK=$(HANDOFF)/work HANDOFF_SDC=$($(1)_HANDOFF_SDC_$(4)); \
  $(call flow_pnr,$(1),flow/common/handoff.tcl,$(5))

define handoff_level_rules
# Copy the GDS as streamed, with the partitions merged at the top
$(HANDOFF)/stamps/$(1)_gds: FORCE $(BUILD)/$(1)/6_final.gds
	@$$(call flow_stamp,$$@,gds,$$(filter-out FORCE,$$^))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/stamps/$(1)_gds
	mkdir -p $$(@D) && cp $(BUILD)/$(1)/6_final.gds $$@

# Abstract and netlist
$(HANDOFF)/stamps/$(1)_layout: FORCE $(BUILD)/$(1)/6_final.odb $(call handoff_block_views,$(1),SS) $(HANDOFF_SCRIPTS)
	@$$(call flow_stamp,$$@,$(PNR_RUN) layout,$$(filter-out FORCE,$$^))

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v &: $(HANDOFF)/stamps/$(1)_layout
	$$(call handoff_pnr,$(1),layout,SS,func,handoff_layout)
endef

# Constraints of a mode, written at SS
define handoff_mode_rules
$(HANDOFF)/stamps/$(1)_$(2)_sdc: FORCE $(BUILD)/$(1)/6_final.odb $(HANDOFF)/$(1)/$(1)_SS.spef \
    $($(1)_HANDOFF_SDC_$(2)) $(call handoff_block_views,$(1),SS) $(HANDOFF_SCRIPTS)
	@$$(call flow_stamp,$$@,$(PNR_RUN) $(2),$$(filter-out FORCE,$$^))

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/stamps/$(1)_$(2)_sdc
	$$(call handoff_pnr,$(1),mode,SS,$(2),handoff_$(2))
endef

# Extraction of a corner, where sign-off has left none
define handoff_extract_rules
$(HANDOFF)/stamps/$(1)_$(2)_extract: FORCE $(BUILD)/$(1)/6_final.odb $(call handoff_block_views,$(1),$(2)) $(HANDOFF_SCRIPTS)
	@$$(call flow_stamp,$$@,$(PNR_RUN) extract,$$(filter-out FORCE,$$^))

$(HANDOFF)/work/$(1)_$(2).spef: $(HANDOFF)/stamps/$(1)_$(2)_extract
	$$(call handoff_pnr,$(1),extract,$(2),func,handoff_extract_$(2))
endef

# Parasitics and timing view of a corner
# Sign-off's parasitics are taken only if sign-off read this very layout,
# because an older run's extraction would not fit the routed database. The
# region groups are left out of the comparison, because sign-off writes the
# top's DEF anew and lists their members in another order.
define handoff_corner_rules
$(HANDOFF)/stamps/$(1)_$(2)_spef: FORCE $(call handoff_spef_source,$(1),$(2)) $(BUILD)/$(1)/6_final.def \
    $(if $(call handoff_from_signoff,$(1),$(2)),$(BUILD)/signoff/$(1)/layout/final.def)
	@$$(call flow_stamp,$$@,spef,$$(filter-out FORCE,$$^))

$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF)/stamps/$(1)_$(2)_spef
	$(if $(call handoff_from_signoff,$(1),$(2)),@cmp -s <(sed '/^GROUPS/,/^END GROUPS/d' $(BUILD)/signoff/$(1)/layout/final.def) \
	  <(sed '/^GROUPS/,/^END GROUPS/d' $(BUILD)/$(1)/6_final.def) || \
	  { echo "handoff: FAIL  sign-off's parasitics in $(BUILD)/signoff/$(1) are of another layout"; exit 1; })
	mkdir -p $$(@D) && cp $(call handoff_spef_source,$(1),$(2)) $$@

$(HANDOFF)/stamps/$(1)_$(2)_lib: FORCE $(BUILD)/$(1)/6_final.odb $(HANDOFF)/$(1)/$(1)_$(2).spef \
    $($(1)_HANDOFF_SDC_func) $(call handoff_block_views,$(1),$(2)) $(HANDOFF_SCRIPTS)
	@$$(call flow_stamp,$$@,$(PNR_RUN) corner,$$(filter-out FORCE,$$^))

$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF)/stamps/$(1)_$(2)_lib
	$$(call handoff_pnr,$(1),corner,$(2),func,handoff_$(2))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(level),$(mode)))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))) \
  $(foreach corner,$(call handoff_extracted_corners,$(level)),$(eval $(call handoff_extract_rules,$(level),$(corner)))))

# Every view, listed with its size
comma := ,
handoff_spef_line = $(1): SPEF $(if $(call handoff_signoff_corners,$(1)),at $(call handoff_signoff_corners,$(1)) from sign-off's \
  extraction in $(BUILD)/signoff/$(1)/parasitics)$(if $(and $(call handoff_signoff_corners,$(1)),$(call handoff_extracted_corners,$(1))),$(comma) and )$(if \
  $(call handoff_extracted_corners,$(1)),at $(call handoff_extracted_corners,$(1)) extracted by the router from 6_final.odb$(comma) one session a corner)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@{ echo "# foremast-gmf hand-off"; echo; \
	  echo "Each level's views are written from its routed database (6_final.odb)."; \
	  echo "The Liberty views model the func mode without input drivers, one corner a session."; \
	  echo "The SDC of each mode is the router's write_sdc, with the port budgets resolved at SS."; \
	  echo "The top's GDS holds the eight partitions."; echo; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "$(call handoff_spef_line,$(level))";) echo; \
	  echo "| View | Bytes |"; echo "|---|---|"; } > $(HANDOFF)/README.md
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then echo "| $${view#$(HANDOFF)/} | $$(stat -c %s $$view) |"; \
	  else echo "| $${view#$(HANDOFF)/} | missing or empty |"; missing=$$((missing + 1)); fi; \
	done >> $(HANDOFF)/README.md; \
	cat $(HANDOFF)/README.md; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL  $$missing views missing or empty"; exit 1; fi; \
	echo "handoff: pass  $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
