# Hand-off views of both levels and of the ECO's top

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := $(BANK_LEVEL) $(TOP_LEVEL) $(if $(FOREMAST_GMF_ECO),foremast_gmf_eco)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(FLOW_COMMON_TCL) flow/common/route.tcl flow/common/handoff.tcl $(TOOL_FILES)

# Constraints of each mode
# The partition's SDC serves both modes, and the top has one for each.
$(BANK_LEVEL)_HANDOFF_SDC_func := $($(BANK_LEVEL)_SDC)
$(BANK_LEVEL)_HANDOFF_SDC_shift := $($(BANK_LEVEL)_SDC)
$(TOP_LEVEL)_HANDOFF_SDC_func := $($(TOP_LEVEL)_SDC)
$(TOP_LEVEL)_HANDOFF_SDC_shift := $(patsubst %_func.sdc,%_shift.sdc,$($(TOP_LEVEL)_SDC))
foremast_gmf_eco_HANDOFF_SDC_func := constraints/foremast_gmf_func.sdc
foremast_gmf_eco_HANDOFF_SDC_shift := constraints/foremast_gmf_shift.sdc

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Interface records of the derivative
# Its hand-off also carries each level's pin order and the partition's port
# budgets. The eight-bank hand-off stays as releases 1.2 and 1.3 gave it.
HANDOFF_RECORDS ?= $(if $(filter foremast_gmf,$(PRODUCT)),,pins budgets)
HANDOFF_BUDGET_TABLE := $(filter %_budgets.tcl,$($(BANK_LEVEL)_SDC_FILES))
HANDOFF_PIN_VIEWS := $(if $(filter pins,$(HANDOFF_RECORDS)),$(foreach level,$(BANK_LEVEL) $(TOP_LEVEL),$(HANDOFF)/$(level)/$(level)_pins.txt))
HANDOFF_BUDGET_VIEWS := $(if $(filter budgets,$(HANDOFF_RECORDS)),$(HANDOFF)/$(BANK_LEVEL)/$(BANK_LEVEL)_budgets.txt)
HANDOFF_VIEWS := $(strip $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF_PIN_VIEWS) $(HANDOFF_BUDGET_VIEWS))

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
# A top's constraints also take the partition's SRAM views, so that their
# derate is written for flat timing.
handoff_pnr = export FLOW_CORNERS=$(3) FLOW_MODE=$(4) HANDOFF_TASK=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) \
  HANDOFF_WORK=$(HANDOFF)/work HANDOFF_SDC=$($(1)_HANDOFF_SDC_$(4)) \
  HANDOFF_FLAT_MACROS='$(if $(filter $(BANK_LEVEL),$(1)),,$($(BANK_LEVEL)_MACROS))'; \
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

# Pin order of a level, from its final layout as the pin-order target writes it
define handoff_pin_rules
$(HANDOFF)/stamps/$(1)_pins: FORCE $(BUILD)/$(1)/6_final.def $($(1)_BLOCK_LEFS) scripts/pin_order.tcl
	@$$(call flow_stamp,$$@,pins,$$(filter-out FORCE,$$^))

$(HANDOFF)/$(1)/$(1)_pins.txt: $(HANDOFF)/stamps/$(1)_pins
	mkdir -p $$(@D) && $$(call flow_env,$(1)) PIN_ORDER_STAGE=6_final PIN_ORDER_LAYOUT=$(BUILD)/$(1)/6_final.def \
	  PIN_ORDER_FILE=$$@ openroad -no_splash -exit scripts/pin_order.tcl 2>&1 | grep '^pin order:' ; exit $$$${PIPESTATUS[0]}
endef
$(foreach view,$(HANDOFF_PIN_VIEWS),$(eval $(call handoff_pin_rules,$(notdir $(patsubst %/,%,$(dir $(view)))))))

# Port budgets of the partition, as its constraints take them
ifneq ($(HANDOFF_BUDGET_VIEWS),)
$(HANDOFF)/stamps/$(BANK_LEVEL)_budgets: FORCE $(HANDOFF_BUDGET_TABLE) scripts/checks_flat.tcl flow/common/handoff_budgets.tcl
	@$(call flow_stamp,$@,budgets,$(filter-out FORCE,$^))

$(HANDOFF_BUDGET_VIEWS): $(HANDOFF)/stamps/$(BANK_LEVEL)_budgets
	FLOW_LEVEL=$(BANK_LEVEL) HANDOFF_DIR=$(@D) HANDOFF_BUDGETS=$(HANDOFF_BUDGET_TABLE) tclsh flow/common/handoff_budgets.tcl
endif

# Every view, listed with its size
comma := ,
handoff_record_notes = $(if $(HANDOFF_PIN_VIEWS),echo "Each level's pin order is written from its final layout (6_final.def)\
  as make pin-order-LEVEL writes it."; )$(if $(HANDOFF_BUDGET_VIEWS),echo "The partition's port budgets are those of\
  $(HANDOFF_BUDGET_TABLE)$(comma) in ps from its mean register clock arrival."; )
handoff_spef_line = $(1): SPEF $(if $(call handoff_signoff_corners,$(1)),at $(call handoff_signoff_corners,$(1)) from sign-off's \
  extraction in $(BUILD)/signoff/$(1)/parasitics)$(if $(and $(call handoff_signoff_corners,$(1)),$(call handoff_extracted_corners,$(1))),$(comma) and )$(if \
  $(call handoff_extracted_corners,$(1)),at $(call handoff_extracted_corners,$(1)) extracted by the router from 6_final.odb$(comma) one session a corner)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@{ echo "# foremast-gmf hand-off"; echo; \
	  echo "Each level's views are written from its routed database (6_final.odb)."; \
	  echo "The Liberty views model the func mode without input drivers, one corner a session."; \
	  echo "The SDC of each mode is the router's write_sdc, with the port budgets resolved at SS."; \
	  echo "The top's GDS holds the $(word $(CHECKS_BANKS),one two three four five six seven eight) partitions."; $(handoff_record_notes)echo; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "$(call handoff_spef_line,$(level))";) echo; \
	  echo "| View | Bytes |"; echo "|---|---|"; } > $(HANDOFF)/README.md
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then echo "| $${view#$(HANDOFF)/} | $$(stat -c %s $$view) |"; \
	  else echo "| $${view#$(HANDOFF)/} | missing or empty |"; missing=$$((missing + 1)); fi; \
	done >> $(HANDOFF)/README.md; \
	cat $(HANDOFF)/README.md; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL  $$missing views missing or empty"; exit 1; fi; \
	echo "handoff: pass  $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# Release digests
# A release lists the final layout, netlist and GDS of its levels. Release
# 1.2 holds both eight-bank levels, and releases 1.3 and 1.4 the partition,
# which must equal release 1.2's, with the ECO's top. Releases 2.0 to 2.2
# hold both levels of the four-bank derivative.
RELEASE_FINAL_FILES := 6_final.def 6_final.v 6_final.gds
ifeq ($(PRODUCT),foremast_gmf)
RELEASE ?= 1.2
release_files_1.2 = $(ECO_BASE_FILES)
release_files_1.3 = $(foreach file,$(RELEASE_FINAL_FILES),$(BUILD)/gmf_bank/$(file) $(FOREMAST_GMF_ECO)/$(file))
release_files_1.4 = $(release_files_1.3)
else ifeq ($(PRODUCT),foremast_gmf_n4)
RELEASE ?= 2.0
release_files_2.0 = $(foreach level,$(BANK_LEVEL) $(TOP_LEVEL),$(foreach file,$(RELEASE_FINAL_FILES),$(BUILD)/$(level)/$(file)))
release_files_2.1 = $(release_files_2.0)
release_files_2.2 = $(release_files_2.0)
endif

# Write a release's digests from its build
.PHONY: release-digests
release-digests:
	@test -n "$(release_files_$(RELEASE))" || { echo "release: FAIL  no release $(RELEASE)"; exit 1; }
	@for file in $(release_files_$(RELEASE)); do test -s $$file || { echo "release: FAIL  no $$file"; exit 1; }; done
	@{ echo "# Release $(RELEASE)'s final layouts, netlists and GDS, written by make release-digests RELEASE=$(RELEASE)"; \
	  for file in $(sort $(release_files_$(RELEASE))); do sha256sum $$file | sed "s|  $(BUILD)/|  |"; done; } \
	  > runs/release_$(RELEASE).sha256
	@cat runs/release_$(RELEASE).sha256
ifeq ($(PRODUCT),foremast_gmf)
	@if [ "$(RELEASE)" != 1.2 ]; then \
	  grep ' gmf_bank/' runs/release_$(RELEASE).sha256 | sort > $(BUILD)/release_partition_now.txt; \
	  grep ' gmf_bank/' $(ECO_BASE_DIGESTS) | sort > $(BUILD)/release_partition_1.2.txt; \
	  cmp -s $(BUILD)/release_partition_now.txt $(BUILD)/release_partition_1.2.txt \
	    && echo "release: the partition equals release 1.2's digests" \
	    || { echo "release: FAIL  the partition differs from release 1.2's digests"; exit 1; }; \
	fi
endif
