# foremast-gmf build
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

BUILD ?= build
LEVELS := gmf_bank foremast_gmf

include tools/tools.mk
include flow/common.mk
include flow/gmf_bank.mk
include flow/foremast_gmf.mk
include scripts/checks.mk

.PHONY: help lint sim check-bench check-early check-floorplan ci signoff

help:
	@echo "make ci            the checks that CI runs"
	@echo "make sim           the testbench under the simulator, every run"
	@echo "make place-LEVEL   synthesis to placement of gmf_bank or foremast_gmf"
	@echo "make signoff       every level from a clean build to sign-off"

# Run the sign-off bench checks at both levels
check-bench:
	@for level in $(LEVELS); do \
	  echo "== signoff bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

# Hold the placed layout to the floorplan targets
# CHECK_STAGE picks the layout; chains are checked once they are stitched.
CHECK_STAGE ?= 4_place
CHECK_CHAINS ?= 1
check-floorplan-%:
	$(call flow_env,$*) CHECK_DEF=$(BUILD)/$*/$(CHECK_STAGE).def CHECK_CHAINS=$(CHECK_CHAINS) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep '^floorplan:' ; exit $${PIPESTATUS[0]}

# Show that the floorplan check fails on a damaged layout
# The first data SRAM is turned to face its neighbour and the clock pin is
# moved off the middle of the edge; the check must fail on both.
check-floorplan-selftest: $(BUILD)/gmf_bank/4_place.def
	mkdir -p $(BUILD)/selftest
	sed -e '/u_sram_set0_data0.u_macro/s/ S ;/ N ;/' \
	    -e '/^ *- clk + NET clk/,/;$$/s/FIXED ( 35 [0-9]* )/FIXED ( 35 1000 )/' \
	    $< > $(BUILD)/selftest/bad_place.def
	$(call flow_env,gmf_bank) CHECK_DEF=$(BUILD)/selftest/bad_place.def CHECK_CHAINS=0 \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep '^floorplan:' | tee $(BUILD)/selftest/bad_place.log
	grep -q 'FAIL  sram_pin_channels' $(BUILD)/selftest/bad_place.log
	grep -q 'FAIL  clock_pin' $(BUILD)/selftest/bad_place.log
	@echo "floorplan selftest: the damaged layout failed as it must"

# The checks that CI runs
ci:
	scripts/ci.sh
