STA_BUILD := build/sta
STA_CORNERS ?= slow fast typ
STA_TIMEOUT ?= 45m
STA_INPUTS ?= signoff

# INPUTS
# STA_INPUTS=place times netlists written here from the placed databases, without parasitics
# and with ideal clocks, for development only. STA_INPUTS=cts judges the built tree before any
# route, on netlists and placement parasitics written here from the cts.odb of each level.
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
else ifeq ($(STA_INPUTS),place)
STA_PARTITION_NETLIST ?= $(STA_BUILD)/place/corr_partition.v
STA_TOP_NETLIST ?= $(STA_BUILD)/place/corr_top.v
STA_NO_SPEF := 1
STA_IDEAL_CLOCKS := 1
else ifeq ($(STA_INPUTS),cts)
STA_PARTITION_NETLIST ?= $(STA_BUILD)/cts/corr_partition.v
STA_TOP_NETLIST ?= $(STA_BUILD)/cts/corr_top.v
STA_PARTITION_SPEF ?= $(STA_BUILD)/cts/corr_partition.spef
STA_TOP_SPEF ?= $(STA_BUILD)/cts/corr_top.spef
else
$(error STA_INPUTS must be flow, signoff, place or cts)
endif

# Flow and sign-off outputs are not prerequisites, so that a check never starts a flow stage.
# The script fails on any input that is missing.
STA_INPUT_FILES := $(if $(filter place cts,$(STA_INPUTS)),$(STA_PARTITION_NETLIST) $(STA_TOP_NETLIST))
STA_PARTITION_FILES := $(if $(filter place cts,$(STA_INPUTS)),$(STA_PARTITION_NETLIST))

# The netlist, and at the tree stage its parasitics, are written again on every run, so that
# they follow the checkpoint without making the flow rebuild it.
$(STA_BUILD)/place/%.v: FORCE
	@mkdir -p $(@D)
	@echo "read_db $(FLOW_BUILD)/$*/place.odb; write_verilog $@" > $(@D)/write_$*.tcl
	openroad -no_init -exit -threads 1 $(@D)/write_$*.tcl > $(@D)/write_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/write_$*.log; exit 1; }
$(STA_BUILD)/cts/%.v: FORCE
	@mkdir -p $(@D)
	TREE_LEVEL=$* TREE_DB=$(FLOW_BUILD)/$*/cts.odb TREE_NETLIST=$@ TREE_SPEF=$(@D)/$*.spef \
	  TREE_PARTITION_LIB=$(FLOW_BUILD)/corr_partition/corr_partition_slow.lib \
	  openroad -no_init -exit -threads 1 scripts/tree_views.tcl > $(@D)/write_$*.log 2>&1 \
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
.PHONY: flat-timing flat-timing-bad clock-tree clock-tree-bad clock-tree-partition clock-tree-partition-bad \
  clock-tree-stage clock-tree-stage-partition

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

# The partition alone, against its share of the clock budget, before the top is built on it.
clock-tree-partition: $(STA_PARTITION_FILES)
	@failed=0; \
	for corner in slow fast; do \
	  STA_LEVEL=corr_partition; export STA_LEVEL; \
	  $(call sta_session,clock_tree,func,$$corner,none,clock_tree/partition_$${corner}); \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] || echo "clock-tree-partition: FAIL"; \
	exit $$failed

# The tree as built, on each level's cts.odb with placement parasitics.
clock-tree-stage-partition:
	@$(MAKE) --no-print-directory clock-tree-partition STA_INPUTS=cts
clock-tree-stage:
	@$(MAKE) --no-print-directory clock-tree STA_INPUTS=cts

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
PARTITION_TREE_CASES := \
  tests/cases/clock_tree_partition_late_flop.tcl:skew:slow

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

clock-tree-partition-bad: export STA_LEVEL := corr_partition
clock-tree-partition-bad: $(STA_PARTITION_FILES)
	$(call sta_bad_cases,clock_tree,$(PARTITION_TREE_CASES))

# TOP VIEW AGAINST THE ROUTED TOP
# At each corner the routed top and a wrapper of its Liberty view are timed under the top's
# interface SDC, and every port's setup and hold slack must agree within VIEW_TOLERANCE
# (derived in the physical notes). The view's input arcs already hold the delay of the
# architecture's port driver, so only the block side is given the driving cell.
VIEW_CHECK_BUILD := $(STA_BUILD)/views
VIEW_TOLERANCE := 0.005
VIEW_RUN = timeout $(STA_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/view_timing.tcl

# Arguments: side, corner, Liberty view, output name. Sets status to 0 for a pass.
define view_session
	VIEW_SIDE=$(1) VIEW_CORNER=$(2) VIEW_OUT=$(VIEW_CHECK_BUILD)/$(4).txt VIEW_LIB=$(3) \
	  VIEW_NETLIST=$(TOP)/final.v VIEW_SPEF=$(TOP)/final_$(2).spef \
	  VIEW_PARTITION_LIB=$(PARTITION)/corr_partition_$(2).lib VIEW_SDC=$(TOP)/corr_top_func_$(2).sdc \
	  VIEW_WRAPPER=$(VIEW_CHECK_BUILD)/wrapper.v FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(VIEW_RUN) > $(VIEW_CHECK_BUILD)/$(4).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && ! tail -n 1 $(VIEW_CHECK_BUILD)/$(4).log | grep -q '^PASS'; then status=1; fi; \
	[ $$status -eq 0 ] || { grep '^FAIL' $(VIEW_CHECK_BUILD)/$(4).log || tail -n 5 $(VIEW_CHECK_BUILD)/$(4).log; \
	  echo "$(1) session at $(2): exit $$status, $(VIEW_CHECK_BUILD)/$(4).log"; }
endef

.PHONY: view-timing view-timing-bad
view-timing:
	@rm -rf $(VIEW_CHECK_BUILD); mkdir -p $(VIEW_CHECK_BUILD); failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call view_session,block,$$corner,none,block_$$corner); \
	  [ $$status -eq 0 ] || { failed=1; continue; }; \
	  $(call view_session,view,$$corner,$(TOP)/corr_top_$$corner.lib,view_$$corner); \
	  [ $$status -eq 0 ] || { failed=1; continue; }; \
	  python3 scripts/view_compare.py $(VIEW_CHECK_BUILD)/block_$$corner.txt $(VIEW_CHECK_BUILD)/view_$$corner.txt \
	    --corner $$corner --tolerance $(VIEW_TOLERANCE) || failed=1; \
	done; \
	[ $$failed -eq 0 ] || echo "view-timing: FAIL"; \
	exit $$failed

# Each damaged copy of the slow view must be rejected for its reason.
VIEW_CASES := drop_setup:missing late_output:differs
view-timing-bad:
	@mkdir -p $(VIEW_CHECK_BUILD)/bad; failed=0; \
	$(call view_session,block,slow,none,bad/block_slow); \
	[ $$status -eq 0 ] || exit 1; \
	for entry in $(VIEW_CASES); do \
	  damage=$${entry%%:*}; expected=$${entry#*:}; \
	  python3 tests/cases/view_damage.py $(TOP)/corr_top_slow.lib $(VIEW_CHECK_BUILD)/bad/$$damage.lib $$damage || exit 1; \
	  $(call view_session,view,slow,$(VIEW_CHECK_BUILD)/bad/$$damage.lib,bad/view_$$damage); \
	  [ $$status -eq 0 ] || { failed=1; continue; }; \
	  python3 scripts/view_compare.py $(VIEW_CHECK_BUILD)/bad/block_slow.txt $(VIEW_CHECK_BUILD)/bad/view_$$damage.txt \
	    --corner slow --tolerance $(VIEW_TOLERANCE) > $(VIEW_CHECK_BUILD)/bad/compare_$$damage.log; \
	  status=$$?; grep '^FAIL' $(VIEW_CHECK_BUILD)/bad/compare_$$damage.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$expected:" $(VIEW_CHECK_BUILD)/bad/compare_$$damage.log; then \
	    echo "$$damage: not rejected for $$expected"; failed=1; \
	  else \
	    echo "$$damage: rejected for $$expected, as it must be"; \
	  fi; \
	done; \
	exit $$failed
