# Project checks beyond sign-off

CHECKS := $(BUILD)/checks
CHECKS_LEVELS := $(BANK_LEVEL) $(TOP_LEVEL)

# Layouts
# Each level is read at the newest stage that its flow has written, unless
# CHECKS_STAGE (both levels) or CHECKS_STAGE_LEVEL (one level) names one.
# CHECKS_DIR_LEVEL names another folder for a level, such as the ECO's for
# the top.
CHECKS_STAGES := 4_place 5_1_cts 5_2_grt 5_3_route 6_final
checks_newest = $(or $(lastword $(foreach stage,$(CHECKS_STAGES),$(if $(wildcard $(CHECKS_DIR_$(1))/$(stage).def),$(stage)))),4_place)
define checks_level_settings
CHECKS_DIR_$(1) ?= $$(BUILD)/$(1)
CHECKS_STAGE_$(1) ?= $$(or $$(CHECKS_STAGE),$$(call checks_newest,$(1)))
CHECKS_DEF_$(1) ?= $$(CHECKS_DIR_$(1))/$$(CHECKS_STAGE_$(1)).def
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_level_settings,$(level))))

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
checks_flat_env = CHECKS_TOP_NETLIST=$(call checks_netlist,$(TOP_LEVEL)) CHECKS_BANK_NETLIST=$(call checks_netlist,$(BANK_LEVEL)) \
  CHECKS_TOP_SPEF=$(subst CORNER,$(1),$(call checks_spef,$(TOP_LEVEL))) \
  CHECKS_BANK_SPEF=$(subst CORNER,$(1),$(call checks_spef,$(BANK_LEVEL))) \
  CHECKS_TOP_PARASITICS=$(call checks_parasitics,$(TOP_LEVEL)) CHECKS_BANK_PARASITICS=$(call checks_parasitics,$(BANK_LEVEL))
CHECKS_FLAT_INPUTS = $(foreach level,$(CHECKS_LEVELS),$(call checks_written,$(level)) $(call checks_estimate,$(level)))

# Constraints of the top's modes and the partition's budget table
CHECKS_SDC_func := $($(TOP_LEVEL)_SDC)
checks_mode_sdc = $(patsubst %_func.sdc,%_$(1).sdc,$(CHECKS_SDC_func))
CHECKS_BUDGET_TABLE := $(filter %_budgets.tcl,$($(BANK_LEVEL)_SDC_FILES))

# Bench settings of the product
# The benches take the bank count, set count, row width and design name
# that the top's design file gives its own bench. They and the product's
# RTL defines go into each file list as +define+ lines.
CHECKS_BENCH_DEFINES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["defines"])' \
  designs/$(TOP_LEVEL).json 2> /dev/null)
CHECKS_BENCH_DEFINE_LINES = $(addprefix +define+,$(CHECKS_BENCH_DEFINES))
CHECKS_RTL_DEFINE_LINES = $(addprefix +define+,$(CHECKS_BENCH_DEFINES) $(PRODUCT_DEFINES))
CHECKS_BANKS := $(patsubst GMF_TB_BANKS=%,%,$(filter GMF_TB_BANKS=%,$(CHECKS_BENCH_DEFINES)))
# Four chains run through each partition and nine through the spine
CHECKS_CHAINS := $(if $(CHECKS_BANKS),$(shell echo $$((4 * $(CHECKS_BANKS) + 9))))

# Cell models for netlist simulation
# They are made from the kit's Liberty, so that every flop updates like an
# RTL register, after the whole clock tree has settled. Nothing then depends
# on how many buffers stand in front of a flop's clock pin in a run without
# delays. The clock gate takes the project's model.
CHECKS_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECKS_NETLIST_MODELS = sim/models/gmf_sram_upset.sv $(CHECKS_CELLS) sim/models/ICGx1_ASAP7_75t_R.v \
  sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_256x32.v
CHECKS_RTL = $(addprefix $(PRODUCT_SOURCE),$(filter-out tb/%,$(shell cat tb/bench.f)))

# Refuse to run a bench without the simulator's command or the bench defines
checks_need_simulator = $(if $(CHECKS_CHAINS),,$(error $(1): FAIL  no bench defines in designs/$(TOP_LEVEL).json))test -n \
  '$(value sim_bench)' || { echo "$(1): FAIL  no sim_bench in tools/tools.mk"; exit 1; }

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
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECKS_DEF_$(BANK_LEVEL)) > $(CHECKS)/selftest/slvt_bad.def
	status=0; python3 scripts/slvt_share.py --limit 32 $(BANK_LEVEL)=$(CHECKS)/selftest/slvt_bad.def \
	  > $(CHECKS)/selftest/slvt.log || status=$$?; cat $(CHECKS)/selftest/slvt.log; test $$status -ne 0
	grep -q 'FAIL  $(BANK_LEVEL)' $(CHECKS)/selftest/slvt.log
	@echo "slvt selftest: the SLVT layout failed as it must"

# Clock insertion delay across both levels
check-insertion: $(CHECKS_FLAT_INPUTS)
	set -o pipefail; mkdir -p $(CHECKS)/insertion && \
	$(call checks_flat_env,SS) CHECKS_SDC=$(CHECKS_SDC_func) CHECKS_REPORT=$(CHECKS)/insertion/insertion.rpt \
	  sta -no_splash -exit scripts/clock_insertion_flat.tcl 2>&1 | tee $(CHECKS)/insertion/insertion.log | grep -E '^(insertion|flat|Error)'

# Show that the insertion check fails on a slow tree
# The late derate is raised to 3, which triples every delay of the tree. It
# needs a clock tree at both levels to get as far as the budgets.
check-insertion-selftest: $(CHECKS_FLAT_INPUTS)
	mkdir -p $(CHECKS)/selftest
	{ cat $(CHECKS_SDC_func); echo 'set_timing_derate -late 3.0 -cell_delay'; \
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
	      CHECKS_SDC=$(call checks_mode_sdc,$$mode) CHECKS_REPORT=$(CHECKS)/timing/$${mode}_$$corner.rpt \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/timing/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(timing|flat|Error)' $(CHECKS)/timing/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ $$failed = 1 ]; then echo "timing: FAIL  flat timing has negative slack or did not run"; exit 1; fi; \
	echo "timing: pass  both modes at both corners"

# Show that flat timing fails on a clock of 200 ps
check-timing-selftest: $(CHECKS_FLAT_INPUTS)
	mkdir -p $(CHECKS)/selftest
	sed 's/-period 714/-period 200/' $(CHECKS_SDC_func) > $(CHECKS)/selftest/fast_clock.sdc
	! $(call checks_flat_env,SS) CHECKS_MODE=func CHECKS_CORNER=SS CHECKS_SDC=$(CHECKS)/selftest/fast_clock.sdc \
	  CHECKS_REPORT=$(CHECKS)/selftest/timing.rpt sta -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/selftest/timing.log 2>&1
	grep '^timing:' $(CHECKS)/selftest/timing.log
	grep -q '^timing: FAIL' $(CHECKS)/selftest/timing.log
	@echo "timing selftest: the 200 ps clock failed as it must"
	{ cat $(CHECKS_SDC_func); \
	  echo 'set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]'; } \
	  > $(CHECKS)/selftest/shut_gates.sdc
	! $(call checks_flat_env,SS) CHECKS_MODE=func CHECKS_CORNER=SS CHECKS_SDC=$(CHECKS)/selftest/shut_gates.sdc \
	  CHECKS_REPORT=$(CHECKS)/selftest/timing_gates.rpt sta -no_splash -exit scripts/flat_timing.tcl \
	  > $(CHECKS)/selftest/timing_gates.log 2>&1
	grep '^flat: FAIL' $(CHECKS)/selftest/timing_gates.log
	@echo "timing selftest: the clock gates held shut failed as they must"

# Scan shift through every chain of the flat netlist
CHECKS_SCAN_FILES = $(CHECKS_NETLIST_MODELS) $(call checks_netlist,$(BANK_LEVEL)) $(call checks_netlist,$(TOP_LEVEL)) scripts/scan_shift_tb.sv
check-scan: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,scan)
	mkdir -p $(CHECKS)/scan
	set -o pipefail; python3 scripts/scan_chains.py --chains $(CHECKS_CHAINS) --table $(CHECKS)/scan/chains.hex \
	  $(call checks_netlist,$(BANK_LEVEL)) $(call checks_netlist,$(TOP_LEVEL)) | tee $(CHECKS)/scan/chains.log | grep -v 'chains: chain'
	printf '%s\n' $(CHECKS_BENCH_DEFINE_LINES) $(CHECKS_SCAN_FILES) > $(CHECKS)/scan/files.f
	@$(call checks_bench,scan,scan_shift_tb,$(CHECKS)/scan/files.f,+chains=$(CHECKS)/scan/chains.hex,$(CHECKS)/scan/sim.log,all)

# Show that the scan check fails when one flop misses scan_en
# The first scan flop of the partition has its SE pin tied low, which leaves
# the chains' structure whole, so only the shift itself can find it.
check-scan-selftest: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,scan)
	mkdir -p $(CHECKS)/selftest
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(call checks_netlist,$(BANK_LEVEL)) > $(CHECKS)/selftest/scan_bank.v
	python3 scripts/scan_chains.py --chains $(CHECKS_CHAINS) --table $(CHECKS)/selftest/chains.hex \
	  $(CHECKS)/selftest/scan_bank.v $(call checks_netlist,$(TOP_LEVEL)) > $(CHECKS)/selftest/chains.log
	printf '%s\n' $(CHECKS_BENCH_DEFINE_LINES) $(subst $(call checks_netlist,$(BANK_LEVEL)),$(CHECKS)/selftest/scan_bank.v,$(CHECKS_SCAN_FILES)) \
	  > $(CHECKS)/selftest/scan.f
	! $(call sim_bench,scan_shift_tb,$(CHECKS)/selftest/scan.f) +chains=$(CHECKS)/selftest/chains.hex \
	  > $(CHECKS)/selftest/scan.log 2>&1
	grep -E '^scan: FAIL' $(CHECKS)/selftest/scan.log
	@echo "scan selftest: the flop without scan_en failed as it must"

# Four-state reset of the RTL and of the flat netlist
CHECKS_RESET_NETLIST_FILES = $(CHECKS_NETLIST_MODELS) $(call checks_netlist,$(BANK_LEVEL)) $(call checks_netlist,$(TOP_LEVEL)) \
  scripts/reset_x_tb.sv
check-reset: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS) $(PRODUCT_APPLIED)
	@$(call checks_need_simulator,reset)
	mkdir -p $(CHECKS)/reset
	printf '%s\n' $(CHECKS_RTL_DEFINE_LINES) $(CHECKS_RTL) scripts/reset_x_tb.sv > $(CHECKS)/reset/rtl.f
	printf '%s\n' $(CHECKS_BENCH_DEFINE_LINES) $(CHECKS_RESET_NETLIST_FILES) > $(CHECKS)/reset/netlist.f
	@echo "reset: RTL"
	@$(call checks_bench,reset,reset_x_tb,$(CHECKS)/reset/rtl.f,,$(CHECKS)/reset/rtl.log,no control)
	@echo "reset: netlist, top at $(CHECKS_STAGE_$(TOP_LEVEL)) and partition at $(CHECKS_STAGE_$(BANK_LEVEL))"
	@$(call checks_bench,reset,reset_x_tb,$(CHECKS)/reset/netlist.f,,$(CHECKS)/reset/netlist.log,no control)

# Show that the reset check fails on an error flag not qualified by its beat
# The lanes have no reset, so the flag then follows their unknown content.
check-reset-selftest: $(PRODUCT_APPLIED)
	@$(call checks_need_simulator,reset)
	rm -rf $(CHECKS)/selftest/rtl && mkdir -p $(CHECKS)/selftest/rtl
	cp $(CHECKS_RTL) $(CHECKS)/selftest/rtl/
	sed -i 's/arr_error <= data_beat & (|lane_uncorrectable);/arr_error <= |lane_uncorrectable;/' \
	  $(CHECKS)/selftest/rtl/gmf_array_egress.sv
	! cmp -s $(PRODUCT_SOURCE)rtl/gmf_array_egress.sv $(CHECKS)/selftest/rtl/gmf_array_egress.sv
	printf '%s\n' $(CHECKS_RTL_DEFINE_LINES) $(addprefix $(CHECKS)/selftest/rtl/,$(notdir $(CHECKS_RTL))) scripts/reset_x_tb.sv \
	  > $(CHECKS)/selftest/reset.f
	! $(call sim_bench,reset_x_tb,$(CHECKS)/selftest/reset.f) > $(CHECKS)/selftest/reset.log 2>&1
	grep -E '^reset: FAIL' $(CHECKS)/selftest/reset.log
	@echo "reset selftest: the unqualified error flag failed as it must"

# Read latency of every bank in the flat netlist
CHECKS_LATENCY_FILES = $(CHECKS_NETLIST_MODELS) $(call checks_netlist,$(BANK_LEVEL)) $(call checks_netlist,$(TOP_LEVEL)) \
  scripts/latency_tb.sv
check-latency: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,latency)
	mkdir -p $(CHECKS)/latency
	printf '%s\n' $(CHECKS_BENCH_DEFINE_LINES) $(CHECKS_LATENCY_FILES) > $(CHECKS)/latency/files.f
	@$(call checks_bench,latency,latency_tb,$(CHECKS)/latency/files.f,,$(CHECKS)/latency/sim.log,every bank)

# Show that the latency check fails with an SRAM that reads a cycle late
check-latency-selftest: $(CHECKS_FLAT_INPUTS) $(CHECKS_CELLS)
	@$(call checks_need_simulator,latency)
	mkdir -p $(CHECKS)/selftest
	printf '%s\n' $(CHECKS_BENCH_DEFINE_LINES) $(subst sim/models/fakeram_256x128.v,tests/cases/late_read_sram.v,$(CHECKS_LATENCY_FILES)) \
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
	      CHECKS_SDC=$(call checks_mode_sdc,$$mode) CHECKS_REPORT=$(CHECKS)/budgets/$${mode}_$$corner.rpt \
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
	sed 's/\(req_wr_inject\[\*\]} \)[-0-9]* /\1400 /' $(CHECKS_BUDGET_TABLE) > $(CHECKS)/selftest/budgets.tcl
	! cmp -s $(CHECKS_BUDGET_TABLE) $(CHECKS)/selftest/budgets.tcl
	! $(call checks_flat_env,FF) CHECKS_MODE=func CHECKS_CORNER=FF CHECKS_SDC=$(CHECKS_SDC_func) \
	  CHECKS_BUDGETS=$(CHECKS)/selftest/budgets.tcl CHECKS_REPORT=$(CHECKS)/selftest/budgets.rpt \
	  sta -no_splash -exit scripts/bank_budgets.tcl > $(CHECKS)/selftest/budgets.log 2>&1
	grep '^budgets: FAIL' $(CHECKS)/selftest/budgets.log
	grep -q ' write_bus .*FAIL' $(CHECKS)/selftest/budgets.log
	@echo "budgets selftest: the raised write budget failed as it must"

# Name the product's levels for the sign-off and CI scripts
# The third word is the ECO level, which only the eight-bank product has.
.PHONY: product-levels
product-levels:
	@echo $(BANK_LEVEL) $(TOP_LEVEL) $(if $(FOREMAST_GMF_ECO),foremast_gmf_eco)
