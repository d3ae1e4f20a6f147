SHELL := /bin/bash
export CHANNELS ?=

include flow/flow.mk
include scripts/scan.mk scripts/sta.mk scripts/power.mk scripts/port.mk scripts/lef.mk

# Make runs one recipe at a time. Under make -j, make 4.4 remade databases whose content sum was
# unchanged, so parallel work is done inside the recipes instead.
.NOTPARALLEL:

LEVELS := corr_partition corr_top corr_top_sky130
PLACED_LEVELS := corr_partition corr_top

.PHONY: all synth floorplan place route gds views vectors ci view-bounds-test signoff run-checks early lock-design-bench check-model density-map pin-map signoff-corr_partition signoff-corr_top signoff-corr_top_sky130 \
  check-floorplan check-floorplan-bad release release-corr_partition release-corr_top $(foreach level,$(LEVELS),synth-$(level) early-$(level)) \
  $(foreach level,$(PLACED_LEVELS),floorplan-$(level) place-$(level) check-floorplan-$(level))

all: place

# FLOW
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(PLACED_LEVELS),floorplan-$(level))
place: $(foreach level,$(PLACED_LEVELS),place-$(level))

$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(FLOW_BUILD)/%/synth.v
$(foreach level,$(PLACED_LEVELS),floorplan-$(level)): floorplan-%: $(FLOW_BUILD)/%/floorplan.odb
$(foreach level,$(PLACED_LEVELS),place-$(level)): place-%: $(FLOW_BUILD)/%/place.odb $(FLOW_BUILD)/%/place.png

# TEST VECTORS
vectors:
	python3 model/gen_vectors.py $(if $(CHANNELS),--channels $(CHANNELS))

# SIGN-OFF CHECKS
# Mutants and coverage are judged at both IHP levels, and the sky130 reference runs the same bench
# on its wrappers. The three runs go side by side inside one recipe, because make runs one recipe
# at a time (.NOTPARALLEL above).
lock-design-bench:
	@mkdir -p build/signoff; pids=""; \
	for level in corr_partition corr_top; do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/$$level.ci \
	    > build/signoff/$$level.ci.log 2>&1 & pids="$$pids $$!"; \
	done; \
	signoff run signoff/corr_top_sky130.toml --only lock,design,bench -j 3 --out build/signoff/corr_top_sky130.ci \
	  > build/signoff/corr_top_sky130.ci.log 2>&1 & pids="$$pids $$!"; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(LEVELS); do tail -n 25 build/signoff/$$level.ci.log; done; \
	exit $$failed

# MODEL
check-model:
	python3 model/check_model.py

early: $(foreach level,$(LEVELS),early-$(level))
early-corr_partition: $(PARTITION)/place.odb
	signoff run signoff/corr_partition.toml --early $<
early-corr_top: $(TOP)/synth.v
	signoff run signoff/corr_top.toml --early $<
early-corr_top_sky130: $(SKY130)/synth.v
	signoff run signoff/corr_top_sky130.toml --early $<

check-floorplan: check-floorplan-corr_partition
$(foreach level,$(PLACED_LEVELS),check-floorplan-$(level)): check-floorplan-%: $(FLOW_BUILD)/%/place.odb
	LEVEL=$* openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/$*/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# The check must fail on the damaged copy of the placed partition that tests/cases describes.
check-floorplan-bad: $(PARTITION)/place.odb
	@mkdir -p $(FLOW_BUILD)/bad_case
	openroad -no_init -exit -threads 1 tests/cases/floorplan_bad_partition.tcl > $(FLOW_BUILD)/bad_case/damage.log 2>&1 \
	  || { cat $(FLOW_BUILD)/bad_case/damage.log; exit 1; }
	if LEVEL=corr_partition CHECK_DB=$(FLOW_BUILD)/bad_case/place.odb openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/bad_case/check.log 2>&1; then \
	  echo "check_floorplan passed a damaged layout"; exit 1; fi
	grep -E '^FAIL' $(FLOW_BUILD)/bad_case/check.log
	@echo "check_floorplan failed on the damaged layout, as it must"

# The partition's view bounds (flow/view_bounds.py) on the case in tests/cases, good and damaged.
view-bounds-test:
	python3 scripts/view_bounds_test.py

ci: check-model view-bounds-test lock-design-bench place-corr_partition check-floorplan check-floorplan-bad early

# LAYOUT AND HAND-OFF VIEWS
route: $(foreach level,$(PLACED_LEVELS),$(FLOW_BUILD)/$(level)/final.odb)
gds: $(PARTITION)/final.gds $(TOP)/final.gds

# The partition's views serve the top, and the top's serve chip integration. Each level hands
# over its GDS, abstract, Liberty and SPEF by corner, netlist, DEF and an SDC for each mode and
# corner.
HANDOFF_VIEWS := $(foreach level,$(PLACED_LEVELS),$(FLOW_BUILD)/$(level)/final.gds $(call LEVEL_VIEWS,$(level)) \
    $(call LEVEL_SDCS,$(level)) $(FLOW_BUILD)/$(level)/final.v $(FLOW_BUILD)/$(level)/final.def \
    $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/$(level)/final_$(corner).spef)) \
  $(SKY130)/synth.v
views: $(HANDOFF_VIEWS)
	@for view in $^; do \
	  [ -s $$view ] || { echo "views: $$view is missing or empty"; exit 1; }; \
	done

# DENSITY MAP (DR-8)
# Standard-cell density of the routed partition in 20 um bins, drawn as runs/corr_partition_density.png.
density-map: $(PARTITION)/final.odb
	DB=$< OUT=$(PARTITION)/density.csv openroad -no_init -exit -threads 1 scripts/density_map.tcl \
	  > $(PARTITION)/density.log 2>&1 || { cat $(PARTITION)/density.log; exit 1; }
	grep -q '^density map:' $(PARTITION)/density.log || { cat $(PARTITION)/density.log; exit 1; }
	python3 scripts/density_png.py $(PARTITION)/density.csv runs/corr_partition_density.png

# PIN MAP
# The top's pins by edge and its supply strap ends, drawn as doc/corr_top_pins.png from the power-grid
# database, which holds the pins of the floorplan and the TopMetal2 supply pins.
pin-map: $(TOP)/pdn.odb
	printf 'read_db %s\nwrite_def %s\n' $< $(TOP)/pins.def > $(TOP)/pins.tcl
	openroad -no_init -exit -threads 1 $(TOP)/pins.tcl > $(TOP)/pins.log 2>&1 || { tail -n 20 $(TOP)/pins.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/pin_map.py $(TOP)/pins.def doc/corr_top_pins.png \
	  --lef $(PARTITION)/corr_partition.lef $(call SRAM_VIEWS,lef,256x64)

# SIGN-OFF
# Each level is judged even when an earlier one fails, and all own checks run, so that one pass
# lists all that is open. The partition goes first, because the level check of the top reads its
# run. The sky130 reference has no layout, and only its function and size are judged there. The
# port checks compare it with the IHP netlists.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift-corr_partition scan-shift-corr_top scan-shift-bad four-state four-state-bad \
  flat-timing flat-timing-bad clock-tree clock-tree-bad idle-power idle-power-bad utilization utilization-bad \
  port-rtl port-rtl-bad port-netlist port-netlist-bad lef-corr_top lef-corr_top-bad view-timing view-timing-bad
# Three streams run side by side: the partition's run and the top's run (which reads the
# partition's), then the checks that read the top's parasitics beside a release's runs under the
# release bars; the port netlist comparison, the longest own check; and the sky130 reference with
# the other own checks. The third stream prints as it goes, and the others' output follows from
# their logs.
SIGNOFF_LOGS := build/signoff/logs
STA_CHECKS := flat-timing flat-timing-bad clock-tree clock-tree-bad
PORT_NETLIST_CHECKS := port-netlist port-netlist-bad
signoff: views
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/failed
	@{ $(MAKE) --no-print-directory run-checks CHECKS="signoff-corr_partition signoff-corr_top"; \
	  $(MAKE) --no-print-directory run-checks CHECKS="$(RELEASE_CHECKS)" > $(SIGNOFF_LOGS)/release.log 2>&1 & \
	  $(MAKE) --no-print-directory run-checks CHECKS="$(STA_CHECKS)"; \
	  wait; } > $(SIGNOFF_LOGS)/levels.log 2>&1 & \
	$(MAKE) --no-print-directory run-checks CHECKS="$(PORT_NETLIST_CHECKS)" > $(SIGNOFF_LOGS)/port.log 2>&1 & \
	$(MAKE) --no-print-directory run-checks \
	  CHECKS="signoff-corr_top_sky130 $(filter-out $(STA_CHECKS) $(PORT_NETLIST_CHECKS),$(OWN_CHECKS))"; \
	wait
	@cat $(SIGNOFF_LOGS)/levels.log $(SIGNOFF_LOGS)/release.log $(SIGNOFF_LOGS)/port.log
	@if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; fi
	@echo "signoff: every level and own check passed"

# Every check in CHECKS runs, and each one that fails is added to the list.
run-checks:
	@for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_LOGS)/failed; \
	done

signoff-corr_partition: $(PARTITION)/final.gds $(PARTITION_VIEWS) $(PARTITION)/final.v $(PARTITION)/final.def
signoff-corr_top: $(TOP)/final.gds $(PARTITION)/final.gds $(PARTITION_VIEWS) $(TOP)/final.v $(TOP)/final.def
$(foreach level,$(PLACED_LEVELS),signoff-$(level)):
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(@:signoff-%=%)
# RELEASE
# Sign-off refuses --release beside --record, so the release records each level's run and then
# judges it again under the release bars in a folder of its own.
RELEASE_CHECKS :=
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record RELEASE_CHECKS="release-corr_partition release-corr_top"
release-corr_partition: $(PARTITION)/final.gds $(PARTITION_VIEWS) $(PARTITION)/final.v $(PARTITION)/final.def
release-corr_top: $(TOP)/final.gds $(PARTITION)/final.gds $(PARTITION_VIEWS) $(TOP)/final.v $(TOP)/final.def
release-corr_partition release-corr_top:
	signoff run signoff/$(@:release-%=%).toml -j $(SIGNOFF_THREADS) --release --out build/signoff/$(@:release-%=%)_release

signoff-corr_top_sky130: $(SKY130)/synth.v
	signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size -j $(SIGNOFF_THREADS) \
	  --out build/signoff/corr_top_sky130
