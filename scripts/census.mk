# Hold buffer census of a level's layout
# `make census-LEVEL` counts the hold buffers of the level's final layout by
# the class of endpoint that they hold (scripts/hold_census.tcl) and writes
# BUILD/LEVEL/reports/hold_census.rpt. CENSUS_STAGE picks another stage, and
# CENSUS_SPEF_LEVEL an extraction (CORNER for the corner) in place of the
# placement estimate, which the counts and areas do not need.
CENSUS_STAGE ?= 6_final

CENSUS_TARGETS := $(addprefix census-,$(BANK_LEVEL) $(TOP_LEVEL))
.PHONY: $(CENSUS_TARGETS)
$(CENSUS_TARGETS): census-%:
	$(call flow_env,$*) FLOW_CORNERS="SS FF" FLOW_MODE=flow CENSUS_STAGE=$(CENSUS_STAGE) CENSUS_SPEF='$(CENSUS_SPEF_$*)' \
	  $(PNR_RUN) scripts/hold_census.tcl 2>&1 | grep -E '^(census|Error)' ; exit $${PIPESTATUS[0]}
