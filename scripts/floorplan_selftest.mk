# Floorplan check selftest

FLOORPLAN_SELFTEST ?= $(BUILD)/selftest/floorplan
FLOORPLAN_SELFTEST_DEF_$(BANK_LEVEL) ?= $(BUILD)/$(BANK_LEVEL)/4_place.def
FLOORPLAN_SELFTEST_DEF_$(TOP_LEVEL) ?= $(BUILD)/$(TOP_LEVEL)/4_place.def
FLOORPLAN_SELFTEST_FINAL_$(BANK_LEVEL) ?= $(BUILD)/$(BANK_LEVEL)/6_final.def

# Damage a copy of a level's layout and expect the check to fail one verdict
# A damaged copy is removed once its verdict has failed, and kept otherwise.
# $(call floorplan_case,LEVEL,VERDICT,DAMAGE,SETTINGS[,CASE,LAYOUT])
floorplan_case = \
  case=$(FLOORPLAN_SELFTEST)/$(1)_$(2)$(if $(5),_$(5)); \
  echo "floorplan selftest: case $(1) $(2)$(if $(5), $(5))"; \
  if python3 tests/cases/floorplan_damage.py $(or $(6),$(FLOORPLAN_SELFTEST_DEF_$(1))) $$case.def $(3); then \
    $(if $(4),echo "floorplan selftest: $(1) checked with $(4)";) \
    $(call flow_env,$(1)) $(4) CHECK_DEF=$$case.def CHECK_CHAINS=1 \
      openroad -no_splash -exit scripts/check_floorplan.tcl > $$case.log 2>&1; \
    status=$$?; \
    grep '^floorplan: FAIL' $$case.log | sed 's/^/    /'; \
    if [ $$status -ne 0 ] && grep -q '^floorplan: FAIL  $(2) (' $$case.log; then \
      echo "floorplan selftest: pass  $(2) failed on the damaged $(1)"; \
      echo "pass $(1) $(2)" >> $(FLOORPLAN_SELFTEST)/results; \
      rm -f $$case.def; \
    else \
      echo "floorplan selftest: FAIL  $(2) did not fail on the damaged $(1) (exit $$status), see $$case.log"; \
      echo "FAIL $(1) $(2)" >> $(FLOORPLAN_SELFTEST)/results; \
    fi; \
  else \
    echo "floorplan selftest: FAIL  $(2) had no damaged $(1) layout"; \
    echo "FAIL $(1) $(2)" >> $(FLOORPLAN_SELFTEST)/results; \
  fi

# Show that every verdict of the floorplan check fails on a damaged layout
# Each case damages one thing, so that the verdict it names has only that
# cause. The partition's die is shrunk about its middle and the top's die is
# widened about its middle, so the clock pin stays at the middle and the
# ports stay on their edges. The utilisation floor is judged on the routed
# partition made 3% taller, since the placed one lies below it.
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(FLOORPLAN_SELFTEST_DEF_$(BANK_LEVEL)) $(FLOORPLAN_SELFTEST_DEF_$(TOP_LEVEL)) \
    $(FLOORPLAN_SELFTEST_FINAL_$(BANK_LEVEL))
	@rm -rf $(FLOORPLAN_SELFTEST)
	@mkdir -p $(FLOORPLAN_SELFTEST)
	@$(call floorplan_case,$(BANK_LEVEL),routing_layer_setting,none,FLOW_SIGNAL_LAYERS=M2-M7)
	@$(call floorplan_case,$(BANK_LEVEL),routing_layer_wires,wire M7)
	@$(call floorplan_case,$(BANK_LEVEL),utilisation,die y 0.8)
	@$(call floorplan_case,$(BANK_LEVEL),utilisation,die y 1.03,,floor,$(FLOORPLAN_SELFTEST_FINAL_$(BANK_LEVEL)))
	@$(call floorplan_case,$(BANK_LEVEL),pin_side,pin_edge rsp_wr_done east)
	@$(call floorplan_case,$(BANK_LEVEL),pin_layers,pin_layer req_rd_valid M5)
	@$(call floorplan_case,$(BANK_LEVEL),pin_order,pin_swap 'req_rd_row[7]' 'req_rd_row[5]')
	@$(call floorplan_case,$(BANK_LEVEL),clock_pin,pin_shift clk 0 -10)
	@$(call floorplan_case,$(BANK_LEVEL),sram_count,inst_remove u_sram_set1_check.u_macro)
	@$(call floorplan_case,$(BANK_LEVEL),sram_pin_channels,inst_orient u_sram_set0_data0.u_macro N)
	@$(call floorplan_case,$(BANK_LEVEL),keepout,crowd u_sram_set0_data0.u_macro)
	@$(call floorplan_case,$(BANK_LEVEL),scan_flops,scan_plain)
	@$(call floorplan_case,$(BANK_LEVEL),scan_chains,scan_open)
	@$(call floorplan_case,$(TOP_LEVEL),routing_layer_setting,none,FLOW_SIGNAL_LAYERS=M2-M8)
	@$(call floorplan_case,$(TOP_LEVEL),routing_layer_wires,wire M8)
	@$(call floorplan_case,$(TOP_LEVEL),aspect,die x 1.2)
	@$(call floorplan_case,$(TOP_LEVEL),partition_count,inst_copy 'g_bank[3].u_bank')
	@$(call floorplan_case,$(TOP_LEVEL),partition_orientation,inst_orient 'g_bank[0].u_bank' FN)
	@$(call floorplan_case,$(TOP_LEVEL),channels,inst_shift 'g_bank[0].u_bank' 0 15)
	@$(call floorplan_case,$(TOP_LEVEL),port_sides,pin_edge dsp_valid north)
	@$(call floorplan_case,$(TOP_LEVEL),east_lane_pins,pin_mirror 'arr_data[0]')
	@$(call floorplan_case,$(TOP_LEVEL),clock_pin,pin_shift clk 20 0)
	@$(call floorplan_case,$(TOP_LEVEL),scan_flops,scan_plain)
	@$(call floorplan_case,$(TOP_LEVEL),scan_chains,scan_open)
	@passed=$$(grep -c '^pass' $(FLOORPLAN_SELFTEST)/results); \
	failed=$$(grep -c '^FAIL' $(FLOORPLAN_SELFTEST)/results); \
	echo "floorplan selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
