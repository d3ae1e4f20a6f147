STA_BUILD := build/sta
STA_CORNERS ?= slow fast typ
STA_TIMEOUT ?= 45m
STA_INPUTS ?= signoff

# INPUTS
# STA_INPUTS=place or cts times netlists written here from that flow checkpoint, without
# parasitics, for development only. The placed design has no tree, so its clocks stay ideal.
ifeq ($(STA_INPUTS),flow)
STA_PARTITION_NETLIST ?= $(FLOW_BUILD)/corr_partition/final.v
STA_TOP_NETLIST ?= $(FLOW_BUILD)/corr_top/final.v
STA_PARTITION_SPEF ?= $(FLOW_BUILD)/corr_partition/final_{corner}.spef
STA_TOP_SPEF ?= $(FLOW_BUILD)/corr_top/final_{corner}.spef
else ifeq ($(STA_INPUTS),signoff)
STA_PARTITION_NETLIST ?= build/signoff/corr_partition/layout/final.v
STA_TOP_NETLIST ?= build/signoff/corr_top/layout/final.v
STA_PARTITION_SPEF ?= build/signoff/corr_partition/parasitics/{view}.spef
STA_TOP_SPEF ?= build/signoff/corr_top/parasitics/{view}.spef
else ifneq ($(filter place cts,$(STA_INPUTS)),)
STA_PARTITION_NETLIST ?= $(STA_BUILD)/$(STA_INPUTS)/corr_partition.v
STA_TOP_NETLIST ?= $(STA_BUILD)/$(STA_INPUTS)/corr_top.v
STA_NO_SPEF := 1
STA_IDEAL_CLOCKS := $(if $(filter place,$(STA_INPUTS)),1,0)
else
$(error STA_INPUTS must be flow, signoff, place or cts)
endif

# Flow and sign-off outputs are not prerequisites, so that a check never starts a flow stage.
# The script fails on any input that is missing.
STA_INPUT_FILES := $(if $(STA_NO_SPEF),$(STA_PARTITION_NETLIST) $(STA_TOP_NETLIST))

# The netlist is written again on every run, so that it follows the checkpoint without
# making the flow rebuild it.
$(STA_BUILD)/$(STA_INPUTS)/%.v: FORCE
	@mkdir -p $(@D)
	@echo "read_db $(FLOW_BUILD)/$*/$(STA_INPUTS).odb; write_verilog $@" > $(@D)/write_$*.tcl
	openroad -no_init -exit -threads 1 $(@D)/write_$*.tcl > $(@D)/write_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/write_$*.log; exit 1; }

# SESSIONS
# Each session is one corner and one mode. A session passes only when it exits cleanly and its
# log ends in PASS, so a crash, a time-out or a missing report fails it.
STA_ENV = STA_PARTITION_NETLIST=$(STA_PARTITION_NETLIST) STA_TOP_NETLIST=$(STA_TOP_NETLIST) \
  STA_PARTITION_SPEF='$(STA_PARTITION_SPEF)' STA_TOP_SPEF='$(STA_TOP_SPEF)' \
  STA_NO_SPEF=$(STA_NO_SPEF) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
STA_RUN = timeout $(STA_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

# Arguments: check, mode, corner, case or none, run name. Sets status to 0 for a pass.
define sta_session
	run=$(STA_BUILD)/$(5); mkdir -p $$(dirname $$run); start=$$(date +%s); \
	STA_CHECK=$(1) STA_MODE=$(2) STA_CORNER=$(3) STA_CASE=$(4) STA_OUT=$$run $(STA_ENV) \
	  STA_IDEAL_CLOCKS=$(if $(filter timing,$(1)),$(STA_IDEAL_CLOCKS),0) $(STA_RUN) > $$run.log 2>&1; \
	status=$$?; \
	grep -E '^(RESULT|WORST|BOUNDARY|CLOCK|INFO|FAIL)' $$run.log; \
	if [ $$status -eq 124 ]; then echo "$$run: timed out after $(STA_TIMEOUT)"; \
	elif [ $$status -ne 0 ] && ! grep -q '^FAIL' $$run.log; then tail -n 5 $$run.log; fi; \
	if [ $$status -eq 0 ] && ! tail -n 1 $$run.log | grep -q '^PASS'; then status=1; fi; \
	echo "$(1) $(2) $(3) $(4): exit $$status after $$(( $$(date +%s) - start )) s, $$run.log"
endef

# CHECKS
.PHONY: flat-timing flat-timing-bad clock-tree clock-tree-bad

flat-timing: $(STA_INPUT_FILES)
	@failed=0; \
	for mode in func shift; do \
	  for corner in $(STA_CORNERS); do \
	    $(call sta_session,timing,$$mode,$$corner,none,timing/$${mode}_$${corner}); \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || echo "flat-timing: FAIL"; \
	exit $$failed

clock-tree: $(STA_INPUT_FILES)
	@failed=0; \
	for corner in slow fast; do \
	  $(call sta_session,clock_tree,func,$$corner,none,clock_tree/func_$${corner}); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] || echo "clock-tree: FAIL"; \
	exit $$failed

# BAD CASES
# Each entry is a case file, the failure that it must cause and the corner where it is run.
# A case passes only when its session stops with exit 1 for that reason. A crash or a time-out
# exits otherwise and does not count.
FLAT_TIMING_CASES := \
  tests/cases/flat_timing_setup_margin.tcl:setup:slow \
  tests/cases/flat_timing_late_capture.tcl:hold:fast
CLOCK_TREE_CASES := \
  tests/cases/clock_tree_late_root.tcl:insertion:slow \
  tests/cases/clock_tree_late_flop.tcl:skew:slow \
  tests/cases/clock_tree_axi_offset.tcl:axi:slow

define sta_bad_cases
	@failed=0; \
	for entry in $(2); do \
	  file=$${entry%%:*}; corner=$${entry##*:}; expected=$${entry#*:}; expected=$${expected%:*}; \
	  name=$$(basename $$file .tcl); \
	  $(call sta_session,$(1),func,$$corner,$$file,bad/$$name); \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$expected:" $(STA_BUILD)/bad/$$name.log; then \
	    echo "$$name: not rejected for $$expected"; failed=1; \
	  else \
	    echo "$$name: rejected for $$expected, as it must be"; \
	  fi; \
	done; \
	exit $$failed
endef

flat-timing-bad: $(STA_INPUT_FILES)
	$(call sta_bad_cases,timing,$(FLAT_TIMING_CASES))

clock-tree-bad: $(STA_INPUT_FILES)
	$(call sta_bad_cases,clock_tree,$(CLOCK_TREE_CASES))
