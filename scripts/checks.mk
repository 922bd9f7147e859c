# Project checks beyond sign-off

CHECKS := $(BUILD)/checks
CHECKS_LEVELS := gmf_bank foremast_gmf

# Layouts
# Each level is read at the newest stage that its flow has written, unless
# CHECKS_STAGE (both levels) or CHECKS_STAGE_LEVEL (one level) names one.
CHECKS_STAGES := 4_place 5_1_cts 5_2_grt 5_3_route 6_final
# Each level's folder; CHECKS_DIR_foremast_gmf may name another top's, such
# as the ECO's
CHECKS_DIR_gmf_bank ?= $(BUILD)/gmf_bank
CHECKS_DIR_foremast_gmf ?= $(BUILD)/foremast_gmf
checks_newest = $(or $(lastword $(foreach stage,$(CHECKS_STAGES),$(if $(wildcard $(CHECKS_DIR_$(1))/$(stage).def),$(stage)))),4_place)
CHECKS_STAGE_gmf_bank ?= $(or $(CHECKS_STAGE),$(call checks_newest,gmf_bank))
CHECKS_STAGE_foremast_gmf ?= $(or $(CHECKS_STAGE),$(call checks_newest,foremast_gmf))
CHECKS_DEF_gmf_bank ?= $(CHECKS_DIR_gmf_bank)/$(CHECKS_STAGE_gmf_bank).def
CHECKS_DEF_foremast_gmf ?= $(CHECKS_DIR_foremast_gmf)/$(CHECKS_STAGE_foremast_gmf).def

# Netlists
# A level's own netlist of the stage is taken where the flow wrote one, and
# otherwise one is written from the layout.
checks_written = $(CHECKS)/$(1)/$(CHECKS_STAGE_$(1)).v
checks_netlist = $(or $(wildcard $(CHECKS_DIR_$(1))/$(CHECKS_STAGE_$(1)).v),$(call checks_written,$(1)))
checks_estimate = $(CHECKS)/$(1)/$(CHECKS_STAGE_$(1))_estimated.spef

# Parasitics
# CHECKS_SPEF_LEVEL names an extraction (CORNER stands for SS or FF), such as
# the one that sign-off writes into its out folder. The flow's extraction of
# the stage comes next, and the placement's estimate last.
checks_spef = $(or $(CHECKS_SPEF_$(1)),$(wildcard $(CHECKS_DIR_$(1))/$(CHECKS_STAGE_$(1)).spef),$(call checks_estimate,$(1)))
checks_parasitics = $(if $(filter $(call checks_estimate,$(1)),$(call checks_spef,$(1))),estimated,extracted)

# Settings of the flat sessions
# $(call checks_flat_env,CORNER)
checks_flat_env = CHECKS_TOP_NETLIST=$(call checks_netlist,foremast_gmf) CHECKS_BANK_NETLIST=$(call checks_netlist,gmf_bank) \
  CHECKS_TOP_SPEF=$(subst CORNER,$(1),$(call checks_spef,foremast_gmf)) \
  CHECKS_BANK_SPEF=$(subst CORNER,$(1),$(call checks_spef,gmf_bank)) \
  CHECKS_TOP_PARASITICS=$(call checks_parasitics,foremast_gmf) CHECKS_BANK_PARASITICS=$(call checks_parasitics,gmf_bank)
CHECKS_FLAT_INPUTS = $(foreach level,$(CHECKS_LEVELS),$(call checks_written,$(level)) $(call checks_estimate,$(level)))

# Cell models for netlist simulation
# They are made from the kit's Liberty, so that every flop updates like an
# RTL register, after the whole clock tree has settled. Nothing then depends
# on how many buffers stand in front of a flop's clock pin in a run without
# delays. The clock gate takes the project's model.
CHECKS_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECKS_NETLIST_MODELS = sim/models/gmf_sram_upset.sv $(CHECKS_CELLS) sim/models/ICGx1_ASAP7_75t_R.v \
  sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_256x32.v
CHECKS_RTL = $(filter-out tb/%,$(shell cat tb/bench.f))

# Refuse to run a bench without the simulator's command
checks_need_simulator = test -n '$(value sim_bench)' || { echo "$(1): FAIL  no sim_bench in tools/tools.mk"; exit 1; }

# Run a bench, show its progress, and pass only on its closing pass line
# $(call checks_bench,NAME,TOP,FILE LIST,PLUSARGS,LOG,CLOSING LINE)
checks_bench = $(call sim_bench,$(2),$(3)) $(4) > $(5) 2>&1; status=$$?; \
  grep -E '^($(1):|ERROR|Error)' $(5); \
  if [ $$status -ne 0 ] || ! grep -q '^$(1): pass  $(6)' $(5); then \
    tail -n 5 $(5); echo "$(1): FAIL  the run failed, see $(5)"; exit 1; \
  fi

.PHONY: checks check-slvt check-insertion check-timing check-budgets check-scan check-reset check-latency
.PHONY: checks-selftest check-slvt-selftest check-insertion-selftest check-timing-selftest check-budgets-selftest
.PHONY: check-scan-selftest check-reset-selftest check-latency-selftest

checks: check-slvt check-insertion check-timing check-budgets check-scan check-reset check-latency
checks-selftest: check-slvt-selftest check-insertion-selftest check-timing-selftest check-budgets-selftest check-scan-selftest \
  check-reset-selftest check-latency-selftest

# Write a level's netlist and the placement's parasitic estimate
# The checks never rebuild a layout. They read what the flow has left, and
# the stamp of each level takes in its DEF, so a new layout is written anew.
define checks_level_rules
$(CHECKS)/$(1)/$(CHECKS_STAGE_$(1)).stamp: FORCE
	@$$(call flow_stamp,$$@,$(CHECKS_DEF_$(1)),$(CHECKS_DEF_$(1)) scripts/checks_netlist.tcl)

$(call checks_written,$(1)) $(call checks_estimate,$(1)) &: $(CHECKS)/$(1)/$(CHECKS_STAGE_$(1)).stamp
	@echo "checks: writing the netlist and parasitic estimate of $(CHECKS_DEF_$(1))"
	@$$(call flow_env,$(1)) CHECKS_DEF=$(CHECKS_DEF_$(1)) CHECKS_NETLIST=$(call checks_written,$(1)) \
	  CHECKS_SPEF=$(call checks_estimate,$(1)) openroad -no_splash -exit scripts/checks_netlist.tcl \
	  > $(CHECKS)/$(1)/$(CHECKS_STAGE_$(1))_netlist.log 2>&1 || \
	  { tail -n 5 $(CHECKS)/$(1)/$(CHECKS_STAGE_$(1))_netlist.log; echo "checks: FAIL  $(CHECKS_DEF_$(1)) cannot be read"; exit 1; }
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_level_rules,$(level))))

# Make the cell models
$(CHECKS_CELLS): scripts/sim_cells.tcl
	mkdir -p $(@D)
	CHECKS_CELLS=$@ yosys -q -c scripts/sim_cells.tcl > $(CHECKS)/cells/cells.log 2>&1 || { tail -5 $(CHECKS)/cells/cells.log; exit 1; }

# SLVT share of each level
check-slvt:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/slvt_share.py --limit 32 \
	  $(foreach level,$(CHECKS_LEVELS),$(level)=$(CHECKS_DEF_$(level))) | tee $(CHECKS)/slvt.log

# Show that the SLVT check fails on a layout made of SLVT cells
# Every RVT cell of the partition is turned into its SLVT twin.
check-slvt-selftest:
	mkdir -p $(CHECKS)/selftest
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECKS_DEF_gmf_bank) > $(CHECKS)/selftest/slvt_bad.def
	status=0; python3 scripts/slvt_share.py --limit 32 gmf_bank=$(CHECKS)/selftest/slvt_bad.def \
	  > $(CHECKS)/selftest/slvt.log || status=$$?; cat $(CHECKS)/selftest/slvt.log; test $$status -ne 0
	grep -q 'FAIL  gmf_bank' $(CHECKS)/selftest/slvt.log
	@echo "slvt selftest: the SLVT layout failed as it must"

# Clock insertion delay across both levels
check-insertion: $(CHECKS_FLAT_INPUTS)
	set -o pipefail; mkdir -p $(CHECKS)/insertion && \
	$(call checks_flat_env,SS) CHECKS_SDC=constraints/foremast_gmf_func.sdc CHECKS_REPORT=$(CHECKS)/insertion/insertion.rpt \
	  sta -no_splash -exit scripts/clock_insertion_flat.tcl 2>&1 | tee $(CHECKS)/insertion/insertion.log | grep -E '^(insertion|flat|Error)'

# Show that the insertion check fails on a slow tree
# The late derate is raised to 3, which triples every delay of the tree. It
# needs a clock tree at both levels to get as far as the budgets.
check-insertion-selftest: $(CHECKS_FLAT_INPUTS)
	mkdir -p $(CHECKS)/selftest
	{ cat constraints/foremast_gmf_func.sdc; echo 'set_timing_derate -late 3.0 -cell_delay'; \
	  echo 'set_timing_derate -late 3.0 -net_delay'; } > $(CHECKS)/selftest/slow_tree.sdc
	! $(call checks_flat_env,SS) CHECKS_SDC=$(CHECKS)/selftest/slow_tree.sdc CHECKS_REPORT=$(CHECKS)/selftest/insertion.rpt \
	  sta -no_splash -exit scripts/clock_insertion_flat.tcl > $(CHECKS)/selftest/insertion.log 2>&1
	grep '^insertion:' $(CHECKS)/selftest/insertion.log
	grep -q '^insertion: FAIL  [0-9]* parts over their budget' $(CHECKS)/selftest/insertion.log || \
	  { echo "insertion selftest: FAIL  the run never reached the budgets"; exit 1; }
	@echo "insertion selftest: the slow tree failed as it must"

# Flat timing of both modes at both corners
CHECKS_MODES := func shift
CHECKS_CORNERS := SS FF
check-timing: $(CHECKS_FLAT_INPUTS)
	@mkdir -p $(CHECKS)/timing; failed=0; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    $(call checks_flat_env,$$corner) CHECKS_MODE=$$mode CHECKS_CORNER=$$corner \
	      CHECKS_SDC=constraints/foremast_gmf_$$mode.sdc CHECKS_REPORT=$(CHECKS)/timing/$${mode}_$$corner.rpt \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/timing/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(timing|flat|Error)' $(CHECKS)/timing/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ $$failed = 1 ]; then echo "timing: FAIL  flat timing has negative slack or did not run"; exit 1; fi; \
	echo "timing: pass  both modes at both corners"

# Show that flat timing fails on a clock of 200 ps
check-timing-selftest: $(CHECKS_FLAT_INPUTS)
	mkdir -p $(CHECKS)/selftest
	sed 's/-period 714/-period 200/' constraints/foremast_gmf_func.sdc > $(CHECKS)/selftest/fast_clock.sdc
	! $(call checks_flat_env,SS) CHECKS_MODE=func CHECKS_CORNER=SS CHECKS_SDC=$(CHECKS)/selftest/fast_clock.sdc \
	  CHECKS_REPORT=$(CHECKS)/selftest/timing.rpt sta -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/selftest/timing.log 2>&1
	grep '^timing:' $(CHECKS)/selftest/timing.log
	grep -q '^timing: FAIL' $(CHECKS)/selftest/timing.log
	@echo "timing selftest: the 200 ps clock failed as it must"
	{ cat constraints/foremast_gmf_func.sdc; \
	  echo 'set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]'; } \
	  > $(CHECKS)/selftest/shut_gates.sdc
	! $(call checks_flat_env,SS) CHECKS_MODE=func CHECKS_CORNER=SS CHECKS_SDC=$(CHECKS)/selftest/shut_gates.sdc \
	  CHECKS_REPORT=$(CHECKS)/selftest/timing_gates.rpt sta -no_splash -exit scripts/flat_timing.tcl \
	  > $(CHECKS)/selftest/timing_gates.log 2>&1
	grep '^flat: FAIL' $(CHECKS)/selftest/timing_gates.log
	@echo "timing selftest: the clock gates held shut failed as they must"

# Scan shift through every chain of the flat netlist
CHECKS_SCAN_FILES = $(CHECKS_NETLIST_MODELS) $(call checks_netlist,gmf_bank) $(call checks_netlist,foremast_gmf) scripts/scan_shift_tb.sv
check-scan: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,scan)
	mkdir -p $(CHECKS)/scan
	set -o pipefail; python3 scripts/scan_chains.py --chains 41 --table $(CHECKS)/scan/chains.hex \
	  $(call checks_netlist,gmf_bank) $(call checks_netlist,foremast_gmf) | tee $(CHECKS)/scan/chains.log | grep -v 'chains: chain'
	printf '%s\n' $(CHECKS_SCAN_FILES) > $(CHECKS)/scan/files.f
	@$(call checks_bench,scan,scan_shift_tb,$(CHECKS)/scan/files.f,+chains=$(CHECKS)/scan/chains.hex,$(CHECKS)/scan/sim.log,all)

# Show that the scan check fails when one flop misses scan_en
# The first scan flop of the partition has its SE pin tied low, which leaves
# the chains' structure whole, so only the shift itself can find it.
check-scan-selftest: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,scan)
	mkdir -p $(CHECKS)/selftest
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(call checks_netlist,gmf_bank) > $(CHECKS)/selftest/scan_bank.v
	python3 scripts/scan_chains.py --chains 41 --table $(CHECKS)/selftest/chains.hex \
	  $(CHECKS)/selftest/scan_bank.v $(call checks_netlist,foremast_gmf) > $(CHECKS)/selftest/chains.log
	printf '%s\n' $(subst $(call checks_netlist,gmf_bank),$(CHECKS)/selftest/scan_bank.v,$(CHECKS_SCAN_FILES)) \
	  > $(CHECKS)/selftest/scan.f
	! $(call sim_bench,scan_shift_tb,$(CHECKS)/selftest/scan.f) +chains=$(CHECKS)/selftest/chains.hex \
	  > $(CHECKS)/selftest/scan.log 2>&1
	grep -E '^scan: FAIL' $(CHECKS)/selftest/scan.log
	@echo "scan selftest: the flop without scan_en failed as it must"

# Four-state reset of the RTL and of the flat netlist
CHECKS_RESET_NETLIST_FILES = $(CHECKS_NETLIST_MODELS) $(call checks_netlist,gmf_bank) $(call checks_netlist,foremast_gmf) \
  scripts/reset_x_tb.sv
check-reset: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,reset)
	mkdir -p $(CHECKS)/reset
	printf '%s\n' $(CHECKS_RTL) scripts/reset_x_tb.sv > $(CHECKS)/reset/rtl.f
	printf '%s\n' $(CHECKS_RESET_NETLIST_FILES) > $(CHECKS)/reset/netlist.f
	@echo "reset: RTL"
	@$(call checks_bench,reset,reset_x_tb,$(CHECKS)/reset/rtl.f,,$(CHECKS)/reset/rtl.log,no control)
	@echo "reset: netlist, top at $(CHECKS_STAGE_foremast_gmf) and partition at $(CHECKS_STAGE_gmf_bank)"
	@$(call checks_bench,reset,reset_x_tb,$(CHECKS)/reset/netlist.f,,$(CHECKS)/reset/netlist.log,no control)

# Show that the reset check fails on an error flag not qualified by its beat
# The lanes have no reset, so the flag then follows their unknown content.
check-reset-selftest:
	@$(call checks_need_simulator,reset)
	rm -rf $(CHECKS)/selftest/rtl && mkdir -p $(CHECKS)/selftest/rtl
	cp $(CHECKS_RTL) $(CHECKS)/selftest/rtl/
	sed -i 's/arr_error <= data_beat & (|lane_uncorrectable);/arr_error <= |lane_uncorrectable;/' \
	  $(CHECKS)/selftest/rtl/gmf_array_egress.sv
	! cmp -s rtl/gmf_array_egress.sv $(CHECKS)/selftest/rtl/gmf_array_egress.sv
	printf '%s\n' $(addprefix $(CHECKS)/selftest/rtl/,$(notdir $(CHECKS_RTL))) scripts/reset_x_tb.sv \
	  > $(CHECKS)/selftest/reset.f
	! $(call sim_bench,reset_x_tb,$(CHECKS)/selftest/reset.f) > $(CHECKS)/selftest/reset.log 2>&1
	grep -E '^reset: FAIL' $(CHECKS)/selftest/reset.log
	@echo "reset selftest: the unqualified error flag failed as it must"

# Read latency of every bank in the flat netlist
CHECKS_LATENCY_FILES = $(CHECKS_NETLIST_MODELS) $(call checks_netlist,gmf_bank) $(call checks_netlist,foremast_gmf) \
  scripts/latency_tb.sv
check-latency: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,latency)
	mkdir -p $(CHECKS)/latency
	printf '%s\n' $(CHECKS_LATENCY_FILES) > $(CHECKS)/latency/files.f
	@$(call checks_bench,latency,latency_tb,$(CHECKS)/latency/files.f,,$(CHECKS)/latency/sim.log,every bank)

# Show that the latency check fails with an SRAM that reads a cycle late
check-latency-selftest: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,latency)
	mkdir -p $(CHECKS)/selftest
	printf '%s\n' $(subst sim/models/fakeram_256x128.v,tests/cases/late_read_sram.v,$(CHECKS_LATENCY_FILES)) \
	  > $(CHECKS)/selftest/latency.f
	! $(call sim_bench,latency_tb,$(CHECKS)/selftest/latency.f) > $(CHECKS)/selftest/latency.log 2>&1
	grep -E '^latency: FAIL' $(CHECKS)/selftest/latency.log
	@echo "latency selftest: the late SRAM failed as it must"

# Partition port budgets delivered by the top, in both modes at both corners
check-budgets: $(CHECKS_FLAT_INPUTS)
	@mkdir -p $(CHECKS)/budgets; failed=0; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    $(call checks_flat_env,$$corner) CHECKS_MODE=$$mode CHECKS_CORNER=$$corner \
	      CHECKS_SDC=constraints/foremast_gmf_$$mode.sdc CHECKS_REPORT=$(CHECKS)/budgets/$${mode}_$$corner.rpt \
	      sta -no_splash -exit scripts/bank_budgets.tcl > $(CHECKS)/budgets/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^budgets: (pass|FAIL)|^flat: |^Error' $(CHECKS)/budgets/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ $$failed = 1 ]; then echo "budgets: FAIL  a partition budget is not delivered, or a run failed"; exit 1; fi; \
	echo "budgets: pass  both modes at both corners"

# Show that the budget check fails when the partition asks for more
# The write bus group's minimum budget is raised to 400 ps, which no station
# delivers.
check-budgets-selftest: $(CHECKS_FLAT_INPUTS)
	mkdir -p $(CHECKS)/selftest
	sed 's/\(req_wr_inject\[\*\]} \)[-0-9]* /\1400 /' constraints/gmf_bank_budgets.tcl > $(CHECKS)/selftest/budgets.tcl
	! cmp -s constraints/gmf_bank_budgets.tcl $(CHECKS)/selftest/budgets.tcl
	! $(call checks_flat_env,FF) CHECKS_MODE=func CHECKS_CORNER=FF CHECKS_SDC=constraints/foremast_gmf_func.sdc \
	  CHECKS_BUDGETS=$(CHECKS)/selftest/budgets.tcl CHECKS_REPORT=$(CHECKS)/selftest/budgets.rpt \
	  sta -no_splash -exit scripts/bank_budgets.tcl > $(CHECKS)/selftest/budgets.log 2>&1
	grep '^budgets: FAIL' $(CHECKS)/selftest/budgets.log
	grep -q ' write_bus .*FAIL' $(CHECKS)/selftest/budgets.log
	@echo "budgets selftest: the raised write budget failed as it must"
