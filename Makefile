# foremast-gmf build
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

BUILD ?= build

include tools/tools.mk
include flow/common.mk
include flow/product.mk
LEVELS := $(BANK_LEVEL) $(TOP_LEVEL)
include flow/gmf_bank.mk
include flow/foremast_gmf.mk
ifeq ($(PRODUCT),foremast_gmf)
include flow/foremast_gmf_eco.mk
endif
include tools/equiv.mk
include scripts/checks.mk
include scripts/floorplan_selftest.mk
include flow/handoff.mk
include scripts/pin_order.mk
include scripts/census.mk

.PHONY: help lint sim check-bench check-early check-floorplan ci signoff

help:
	@echo "make ci            the checks that CI runs"
	@echo "make sim           the testbench under the simulator, every run"
	@echo "make place-LEVEL   synthesis to placement of gmf_bank or foremast_gmf"
	@echo "make signoff       every level from a clean build to sign-off, the checks and the hand-off"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in BUILD/handoff"
	@echo "PRODUCT=foremast_gmf_n4 with any of these builds the four-bank derivative"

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

# Judge a level's setup and hold slack at both corners
# The final layout is read with the extraction of its finish stage, and an
# earlier routed one (CHECK_SLACK_STAGE=5_3_route) is extracted anew.
check-slack-%:
	@mkdir -p $(BUILD)/checks/slack; failed=0; \
	for corner in SS FF; do \
	  log=$(BUILD)/checks/slack/$*_$(CHECK_SLACK_STAGE)_$$corner.log; \
	  $(call flow_env,$*) FLOW_HOOKS= FLOW_MODE=flow FLOW_CORNERS=$$corner CHECK_DEF=$(BUILD)/$*/$(CHECK_SLACK_STAGE).def \
	    CHECK_SPEF='$(if $(filter 6_final,$(CHECK_SLACK_STAGE)),$(BUILD)/$*/6_final.spef)' \
	    openroad -no_splash -exit scripts/check_slack.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(slack: (pass|FAIL)|Error)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^slack: pass' $$log; then \
	    failed=1; grep -q '^slack: FAIL' $$log || { tail -n 5 $$log; echo "slack: FAIL  $* $$corner did not run"; }; \
	  fi; \
	done; \
	exit $$failed
CHECK_SLACK_STAGE ?= 6_final

# The checks that CI runs
ci:
	scripts/ci.sh

# Build, sign off, check and hand off both levels
# SIGNOFF_SKIP_RUNS=1 leaves out the two sign-off runs, which then fail.
# SIGNOFF_RELEASE=1 runs both levels with the release bars (--release), and
# SIGNOFF_RECORD=1, in a run that is not a release, has them write their
# figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_SKIP_RUNS ?= 0
SIGNOFF_RELEASE ?= 0
SIGNOFF_RECORD ?= 0
signoff:
	BUILD='$(BUILD)' SIGNOFF_JOBS='$(SIGNOFF_JOBS)' SIGNOFF_SKIP_RUNS='$(SIGNOFF_SKIP_RUNS)' SIGNOFF_RELEASE='$(SIGNOFF_RELEASE)' \
	  SIGNOFF_RECORD='$(SIGNOFF_RECORD)' MAKE='$(MAKE)' scripts/signoff.sh
