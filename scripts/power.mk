.PHONY: idle-power idle-power-bad utilization utilization-bad

# IDLE POWER
# Sign-off reads the final netlists with their typical extraction. POWER_NETLIST=synth together with
# POWER_WITHOUT_SPEF=1 is for trials before the layout exists, and no target here sets either.
POWER_NETLIST := final
POWER_WITHOUT_SPEF :=
POWER_DIR := build/power/$(POWER_NETLIST)
POWER_NETLISTS := $(FLOW_BUILD)/corr_partition/$(POWER_NETLIST).v $(FLOW_BUILD)/corr_top/$(POWER_NETLIST).v
POWER_SPEF_OF = $(or $(wildcard $(FLOW_BUILD)/$(1)/$(POWER_NETLIST)_typ.spef),$(FLOW_BUILD)/$(1)/$(POWER_NETLIST).spef)
POWER_SPEF := $(if $(POWER_WITHOUT_SPEF),,$(call POWER_SPEF_OF,corr_partition) $(call POWER_SPEF_OF,corr_top))
POWER_SCRIPT := FLOW_BUILD=$(FLOW_BUILD) POWER_NETLIST=$(POWER_NETLIST) POWER_DIR=$(POWER_DIR) \
  POWER_WITHOUT_SPEF=$(POWER_WITHOUT_SPEF) scripts/idle_power.sh

$(POWER_DIR)/sim/Vcorr_top_tb: $(POWER_NETLISTS) tb/corr_top_tb.sv scripts/idle_power.sh
	$(POWER_SCRIPT) build

$(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd: $(POWER_DIR)/%.vcd: $(POWER_DIR)/sim/Vcorr_top_tb $(wildcard tests/cases/workload_*.hex)
	$(POWER_SCRIPT) simulate $*

idle-power: $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd $(POWER_SPEF) scripts/idle_power.tcl
	$(POWER_SCRIPT) compare

# The workload's activity is read in place of the idle run's, so the comparison must fail.
idle-power-bad: $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd $(POWER_SPEF) scripts/idle_power.tcl
	if IDLE_POWER_CASE=tests/cases/idle_power_swapped.tcl $(POWER_SCRIPT) compare > $(POWER_DIR)/bad.log 2>&1; then \
	  cat $(POWER_DIR)/bad.log; echo "idle_power passed with the workload's activity as idle"; exit 1; fi
	grep -E '^(case|idle_power_pct|FAIL idle_power:)' $(POWER_DIR)/bad.log
	grep -q '^FAIL idle_power:' $(POWER_DIR)/bad.log
	@echo "idle_power failed on the swapped activity, as it must"

# UTILIZATION
# UTILIZATION_FINAL names another stage for trials before final.odb exists.
UTILIZATION_FINAL := final
UTILIZATION_DBS := $(foreach level,corr_partition corr_top,$(FLOW_BUILD)/$(level)/scan.odb $(FLOW_BUILD)/$(level)/$(UTILIZATION_FINAL).odb)
UTILIZATION_CHECK := FLOW_BUILD=$(FLOW_BUILD) FINAL_STAGE=$(UTILIZATION_FINAL) openroad -no_init -exit -threads 1 scripts/utilization.tcl

utilization: $(UTILIZATION_DBS) scripts/utilization.tcl
	@mkdir -p build/power
	$(UTILIZATION_CHECK) > build/power/utilization.log 2>&1 || { cat build/power/utilization.log; exit 1; }
	grep -E '^(PASS|FAIL|CHECK|corr_)' build/power/utilization.log
	grep -q '^CHECK PASSED' build/power/utilization.log

utilization-bad: $(UTILIZATION_DBS) scripts/utilization.tcl
	@mkdir -p build/power/utilization_bad
	openroad -no_init -exit -threads 1 tests/cases/utilization_bad_partition.tcl > build/power/utilization_bad/damage.log 2>&1 \
	  || { cat build/power/utilization_bad/damage.log; exit 1; }
	if CHECK_STARTING_DB=build/power/utilization_bad/scan.odb $(UTILIZATION_CHECK) > build/power/utilization_bad/check.log 2>&1; then \
	  cat build/power/utilization_bad/check.log; echo "utilization passed a partition with extra cells"; exit 1; fi
	grep -E '^(FAIL|corr_partition starting)' build/power/utilization_bad/check.log
	grep -q '^FAIL corr_partition/starting:' build/power/utilization_bad/check.log
	@echo "utilization failed on the crowded partition, as it must"
