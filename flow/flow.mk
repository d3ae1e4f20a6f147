FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp
export THREADS ?= 4
export FLOW_DIR := flow

FLOW_BUILD := build/flow
PARTITION := $(FLOW_BUILD)/corr_partition
TOP := $(FLOW_BUILD)/corr_top
SKY130 := $(FLOW_BUILD)/corr_top_sky130
CHECKSUM := flow/checksum.sh

# KITS
IHP_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IHP_DONT_USE := sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_ebuf* sg13g2_einv*
SKY130_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY130_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SKY130_DONT_USE := *__probe_* *__lpflow_* *__dlclkp_* *__sdlclkp_* *__dlx* *__ebuf* *__einv* *__sdf* *__dfxtp* *__dfxbp*

# Each synthesis reads only the RTL files its top reaches, so it reruns only when they change.
RTL_FILES_OF = $(shell python3 scripts/rtl_files.py $(1) rtl rtl/$(2))
PARTITION_RTL := $(call RTL_FILES_OF,corr_partition,ihp)
TOP_RTL := $(call RTL_FILES_OF,corr_top,ihp)
SKY130_PARTITION_RTL := $(call RTL_FILES_OF,corr_partition,sky130)
SKY130_TOP_RTL := $(call RTL_FILES_OF,corr_top,sky130)
SYNTH_SCRIPTS := flow/synth.tcl flow/abc.script
STAGE_SCRIPTS := flow/setup.tcl flow/parasitics.tcl flow/tracks.tcl

.PHONY: FORCE
# No database is an intermediate file. With .SECONDARY, make 4.4 passed over an existing database
# on one path and considered it again on another, after a sum file on its way had been checked,
# and then remade it "due to unknown reasons" (make -d): a second make after the partition's
# route reran its final stage and its views.
.NOTINTERMEDIATE:
FORCE:

# Each stage names the previous database ahead of its own sum file. In the other order, make 4.4
# remade a database whose sum file had already been checked for a later stage.

# One OpenROAD stage script, failed by a constraint that matches nothing
define openroad_stage
	@mkdir -p $(@D)
	$(3) openroad -no_init -exit -threads $(THREADS) $(1) > $(@D)/$(2).log 2>&1 \
	  || { tail -n 30 $(@D)/$(2).log; exit 1; }
	@if grep -E 'STA-[0-9]+\].*(not found|no valid objects)' $(@D)/$(2).log; then \
	  echo "$(@D)/$(2).log: a constraint matches nothing"; exit 1; fi
endef

# SYNTHESIS
define synthesize
	@mkdir -p $(@D)
	yosys -q -c flow/synth.tcl -l $(@D)/synth.log > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/synth.log | tail -n 20; exit 1; }
	python3 scripts/cell_count.py $(@D)/synth_stat.json | tee $(@D)/synth_cells.txt
endef

$(PARTITION)/% $(TOP)/%: export CELL_LIB := $(IHP_CELL_LIB)
$(PARTITION)/% $(TOP)/%: export DONT_USE := $(IHP_DONT_USE)
$(PARTITION)/% $(TOP)/%: export TIE_HIGH := sg13g2_tiehi L_HI
$(PARTITION)/% $(TOP)/%: export TIE_LOW := sg13g2_tielo L_LO
$(PARTITION)/% $(TOP)/%: export CLOCK_PERIOD_PS := 7350
$(PARTITION)/% $(TOP)/%: export MACRO_LIBS := $(foreach size,256x48 256x64,$(IHP_SRAM_LIB)/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
$(PARTITION)/%: export LEVEL := corr_partition
$(PARTITION)/%: export RTL_FILES := $(PARTITION_RTL)
$(PARTITION)/%: export LEVEL_DIR := $(PARTITION)
$(PARTITION)/%: export DESIGN_TOP := corr_partition
$(PARTITION)/%: export MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist
$(PARTITION)/%: export BLACKBOX_MODULES :=
$(PARTITION)/%: export BLOCK_LEFS :=
$(PARTITION)/%: export BLOCK_LIBS :=
$(PARTITION)/%: export SDC_FUNC := flow/corr_partition_func.sdc
$(PARTITION)/%: export PLACE_DENSITY := 0.60
$(PARTITION)/%: export SCAN_CHAINS := clk_core 0 7
$(PARTITION)/%: export CHANNELS := $(CHANNELS)
$(PARTITION)/%: export GROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15
$(PARTITION)/%: export CLOCK_TREE := flow/clock_partition.tcl
$(PARTITION)/%: export ECO_SLEW_MARGIN := 0
$(PARTITION)/%: ECO_FIX :=
$(PARTITION)/%: export CTS_SETUP_REPAIR := 1
$(PARTITION)/%: export PLACE_SETUP_BUFFERING := 1

$(TOP)/%: export LEVEL := corr_top
$(TOP)/%: export RTL_FILES := $(TOP_RTL)
$(TOP)/%: export LEVEL_DIR := $(TOP)
$(TOP)/%: export DESIGN_TOP := corr_top
$(TOP)/%: export MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
$(TOP)/%: export BLACKBOX_MODULES := corr_partition
$(TOP)/%: export BLOCK_LEFS := $(PARTITION)/corr_partition.lef
$(TOP)/%: export BLOCK_LIBS := $(PARTITION)/corr_partition_slow.lib
$(TOP)/%: export SDC_FUNC := flow/corr_top_func.sdc
$(TOP)/%: export PLACE_DENSITY := 0.55
$(TOP)/%: export TOP_UTILIZATION := 0.40
# With the partition's reserve (0.65 on Metal2, 0.5 on Metal3), the top's first global route left
# a total overflow of 10,545, and with 0.3 and 0.1 it left 1,160, most of it at the channel mouths.
# Metal3 then goes to 0.25, because the east channel carries the result nets and 0.3 left one
# overflow at its mouth after 30 extra iterations.
$(TOP)/%: export GROUTE_ADJUSTMENTS := Metal2 0.3 Metal3 0.25 Metal4-TopMetal1 0.1
$(TOP)/%: export SCAN_CHAINS := clk_core 32 37 clk_axi 38 38 clk_sample 39 39
$(TOP)/%: export CLOCK_TREE := flow/clock_trunk.tcl
# The ECO buffers nets over 60% of the slew and capacitance limits at the top only, where the
# spine's detours appear. The partition passes sign-off's electrical check without it.
$(TOP)/%: export ECO_SLEW_MARGIN := 40
$(TOP)/%: ECO_FIX := 1
$(TOP)/%: export CTS_SETUP_REPAIR := 0
$(TOP)/%: export PLACE_SETUP_BUFFERING := 0

# The sky130 reference keeps each partition as a module: the partition and the top are synthesized
# apart and their netlists joined, as on IHP.
$(SKY130)/%: export CELL_LIB := $(SKY130_CELL_LIB)
$(SKY130)/%: export DONT_USE := $(SKY130_DONT_USE)
$(SKY130)/%: export TIE_HIGH := sky130_fd_sc_hd__conb_1 HI
$(SKY130)/%: export TIE_LOW := sky130_fd_sc_hd__conb_1 LO
$(SKY130)/%: export MACRO_LIBS := $(SKY130_SRAM_LIB)
$(SKY130)/%: export CLOCK_PERIOD_PS := 7350
$(SKY130)/partition/%: export LEVEL_DIR := $(SKY130)/partition
$(SKY130)/partition/%: export RTL_FILES := $(SKY130_PARTITION_RTL)
$(SKY130)/partition/%: export DESIGN_TOP := corr_partition
$(SKY130)/partition/%: export BLACKBOX_MODULES :=
$(SKY130)/top/%: export LEVEL_DIR := $(SKY130)/top
$(SKY130)/top/%: export RTL_FILES := $(SKY130_TOP_RTL)
$(SKY130)/top/%: export DESIGN_TOP := corr_top
$(SKY130)/top/%: export BLACKBOX_MODULES := corr_partition

$(PARTITION)/synth.sum: FORCE
	@$(CHECKSUM) $@ $(PARTITION_RTL) $(SYNTH_SCRIPTS) -- "channels=$(CHANNELS)"
$(TOP)/synth.sum: FORCE
	@$(CHECKSUM) $@ $(TOP_RTL) $(SYNTH_SCRIPTS)
$(SKY130)/partition/synth.sum: FORCE
	@$(CHECKSUM) $@ $(SKY130_PARTITION_RTL) $(SYNTH_SCRIPTS)
$(SKY130)/top/synth.sum: FORCE
	@$(CHECKSUM) $@ $(SKY130_TOP_RTL) $(SYNTH_SCRIPTS)
$(FLOW_BUILD)/%/synth.v: $(FLOW_BUILD)/%/synth.sum
	$(synthesize)
$(SKY130)/synth.v: $(SKY130)/top/synth.v $(SKY130)/partition/synth.v
	cat $^ > $@
	python3 scripts/cell_count.py $(SKY130)/top/synth_stat.json $(SKY130)/partition/synth_stat.json:4 | tee $(SKY130)/synth_cells.txt

# PARTITION STAGES
$(PARTITION)/floorplan.sum: $(PARTITION)/synth.sum FORCE
	@$(CHECKSUM) $@ $< flow/floorplan_partition.tcl $(STAGE_SCRIPTS) flow/corr_partition_func.sdc
$(PARTITION)/floorplan.odb: $(PARTITION)/synth.v $(PARTITION)/floorplan.sum
	$(call openroad_stage,flow/floorplan_partition.tcl,floorplan)

$(PARTITION)/pdn.sum: $(PARTITION)/scan.sum FORCE
	@$(CHECKSUM) $@ $< flow/pdn_partition.tcl
$(PARTITION)/pdn.odb: $(PARTITION)/scan.odb $(PARTITION)/pdn.sum
	$(call openroad_stage,flow/pdn_partition.tcl,pdn)

# TOP STAGES
# The top's floorplan follows the partition's abstract by content, and its clock tree stage the
# partition's timing views, so a rerun of the partition that changes neither leaves the top alone.
$(TOP)/floorplan.sum: $(TOP)/synth.sum $(PARTITION)/corr_partition.lef FORCE
	@$(CHECKSUM) $@ $(TOP)/synth.sum $(PARTITION)/corr_partition.lef flow/floorplan_top.tcl flow/top_straps.tcl $(STAGE_SCRIPTS) flow/corr_top_func.sdc \
	  $(PARTITION_VIEWS) -- "utilization=$(TOP_UTILIZATION)"
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP)/floorplan.sum
	$(call openroad_stage,flow/floorplan_top.tcl,floorplan)

$(TOP)/pdn.sum: $(TOP)/scan.sum FORCE
	@$(CHECKSUM) $@ $< flow/pdn_top.tcl flow/top_straps.tcl
$(TOP)/pdn.odb: $(TOP)/scan.odb $(TOP)/pdn.sum
	$(call openroad_stage,flow/pdn_top.tcl,pdn)

# SHARED STAGES
$(FLOW_BUILD)/%/scan.sum: $(FLOW_BUILD)/%/floorplan.sum FORCE
	@$(CHECKSUM) $@ $< flow/scan_replace.tcl
$(FLOW_BUILD)/%/scan.odb: $(FLOW_BUILD)/%/floorplan.odb $(FLOW_BUILD)/%/scan.sum
	$(call openroad_stage,flow/scan_replace.tcl,scan)

$(FLOW_BUILD)/%/place.sum: $(FLOW_BUILD)/%/pdn.sum FORCE
	@$(CHECKSUM) $@ $< flow/place.tcl flow/scan_stitch.tcl -- "density=$(PLACE_DENSITY)" "chains=$(SCAN_CHAINS)" \
	  "setup buffering=$(PLACE_SETUP_BUFFERING)"
$(FLOW_BUILD)/%/place.odb: $(FLOW_BUILD)/%/pdn.odb $(FLOW_BUILD)/%/place.sum
	$(call openroad_stage,flow/place.tcl,place)

# Clock tree and routing repair hold at the fast corner beside setup at the slow one.
$(FLOW_BUILD)/%/cts.sum: $(FLOW_BUILD)/%/place.sum FORCE
	@$(CHECKSUM) $@ $< flow/cts.tcl flow/corners.tcl flow/clock_tree.tcl $(CLOCK_TREE) -- "setup repair=$(CTS_SETUP_REPAIR)"
$(FLOW_BUILD)/%/cts.odb: export CORNERS := slow fast
$(FLOW_BUILD)/%/cts.odb: $(FLOW_BUILD)/%/place.odb $(FLOW_BUILD)/%/cts.sum
	$(call openroad_stage,flow/cts.tcl,cts)

# Repair margins of the global route and of the post-route ECO, set from their slack against
# sign-off's on the same layout (run record "Timing repair against sign-off").
ECO_MARGINS := setup 0.15 hold 0.06
# At the top the estimator's critical endpoints lost a median 0.29 ns from the global route to
# the extracted detailed route in run 38 (322 endpoints), where the partition gained slack, so the
# top's global route repairs setup to 0.3 ns.
$(PARTITION)/%: GROUTE_MARGINS := setup 0.1 hold 0.05
$(TOP)/%: GROUTE_MARGINS := setup 0.3 hold 0.05
$(FLOW_BUILD)/%/groute.odb: export GROUTE_SETUP_MARGIN = $(word 2,$(GROUTE_MARGINS))
$(FLOW_BUILD)/%/groute.odb: export GROUTE_HOLD_MARGIN = $(word 4,$(GROUTE_MARGINS))
$(FLOW_BUILD)/%/eco.odb: export ECO_SETUP_MARGIN := $(word 2,$(ECO_MARGINS))
$(FLOW_BUILD)/%/eco.odb: export ECO_HOLD_MARGIN := $(word 4,$(ECO_MARGINS))

$(FLOW_BUILD)/%/groute.sum: $(FLOW_BUILD)/%/cts.sum FORCE
	@$(CHECKSUM) $@ $< flow/groute.tcl flow/slack.tcl -- "adjustments=$(GROUTE_ADJUSTMENTS)" "margins=$(GROUTE_MARGINS)"
$(FLOW_BUILD)/%/groute.odb: export CORNERS := slow fast
$(FLOW_BUILD)/%/groute.odb: $(FLOW_BUILD)/%/cts.odb $(FLOW_BUILD)/%/groute.sum
	$(call openroad_stage,flow/groute.tcl,groute)

$(FLOW_BUILD)/%/route.sum: $(FLOW_BUILD)/%/groute.sum FORCE
	@$(CHECKSUM) $@ $< flow/droute.tcl
$(FLOW_BUILD)/%/route.odb: export CORNERS := slow fast
$(FLOW_BUILD)/%/route.odb: $(FLOW_BUILD)/%/groute.odb $(FLOW_BUILD)/%/route.sum
	$(call openroad_stage,flow/droute.tcl,route)

# POST-ROUTE ECO
# The routed database is extracted in a session of its own, and the ECO repairs setup and hold
# on those parasitics at three corners, then routes the changed nets and the nets of any router
# violation again.
# At the top the ECO's result is extracted again, and the endpoints still under the fix margin are
# sized up by hand on those parasitics (flow/eco_fix.tcl), because the resizer's estimates cannot
# be rebuilt on a rerouted layout. The fix writes the ECO's database again.
FIX_MARGINS := setup 0.05 hold 0.03
$(FLOW_BUILD)/%/eco.sum: $(FLOW_BUILD)/%/route.sum FORCE
	@$(CHECKSUM) $@ $< flow/extract.tcl flow/eco.tcl flow/slack.tcl $(if $(ECO_FIX),flow/eco_fix.tcl) -- "adjustments=$(GROUTE_ADJUSTMENTS)" "margins=$(ECO_MARGINS)" "slew margin=$(ECO_SLEW_MARGIN)" $(if $(ECO_FIX),"fix margins=$(FIX_MARGINS)")
$(FLOW_BUILD)/%/eco.odb: export CORNERS := slow typ fast
$(FLOW_BUILD)/%/eco.odb: export EXTRACT_INPUT := route
$(FLOW_BUILD)/%/eco.odb: export FIX_SETUP_MARGIN := $(word 2,$(FIX_MARGINS))
$(FLOW_BUILD)/%/eco.odb: export FIX_HOLD_MARGIN := $(word 4,$(FIX_MARGINS))
$(FLOW_BUILD)/%/eco.odb: export FIX_STEPS := 200
$(FLOW_BUILD)/%/eco.odb: $(FLOW_BUILD)/%/route.odb $(FLOW_BUILD)/%/eco.sum
	$(call openroad_stage,flow/extract.tcl,eco_extract)
	$(call openroad_stage,flow/eco.tcl,eco)
	$(if $(ECO_FIX),$(call openroad_stage,flow/extract.tcl,eco_fix_extract,EXTRACT_INPUT=eco))
	$(if $(ECO_FIX),$(call openroad_stage,flow/eco_fix.tcl,eco_fix))

# SECOND FIX PASS
# At the top the fix stage runs once more on its own result, at a 0.15 ns setup margin, in a folder of
# its own that starts from a copy of the ECO's database. On run 40's layout the first pass's reroute
# cost about 0.11 ns against its estimate and left one endpoint at -0.030 ns, and the second pass
# ended with none under zero. The trim stage below reads the second pass's database.
# The pass's input and its result are both timed on their own extraction, and the result is kept
# only if it is not worse (flow/keep_better.py). In run 47 the second pass estimated +0.141 ns,
# but one net that it routed again came out at 0.149 pF instead of 0.061 pF, and its result was at
# -0.387 ns against +0.037 ns for its input.
FIX_PASS_MARGINS := setup 0.15 hold 0.03
$(TOP)/fix.sum: $(TOP)/eco.sum FORCE
	@$(CHECKSUM) $@ $< flow/extract.tcl flow/eco_fix.tcl flow/measure.tcl flow/keep_better.py -- "margins=$(FIX_PASS_MARGINS)"
$(TOP)/fix.odb: export CORNERS := slow typ fast
$(TOP)/fix.odb: $(TOP)/eco.odb $(TOP)/fix.sum
	rm -rf $(TOP)/fix_pass
	mkdir -p $(TOP)/fix_pass
	cp $(TOP)/eco.odb $(TOP)/fix_pass/eco.odb
	$(call openroad_stage,flow/extract.tcl,fix_extract,LEVEL_DIR=$(TOP)/fix_pass EXTRACT_INPUT=eco)
	$(call openroad_stage,flow/measure.tcl,fix_measure_input,LEVEL_DIR=$(TOP)/fix_pass MEASURE_INPUT=eco)
	$(call openroad_stage,flow/eco_fix.tcl,fix,LEVEL_DIR=$(TOP)/fix_pass FIX_SETUP_MARGIN=$(word 2,$(FIX_PASS_MARGINS)) \
	  FIX_HOLD_MARGIN=$(word 4,$(FIX_PASS_MARGINS)) FIX_STEPS=200)
	mv $(TOP)/fix_pass/eco.odb $(TOP)/fix_pass/result.odb
	$(call openroad_stage,flow/extract.tcl,fix_result_extract,LEVEL_DIR=$(TOP)/fix_pass EXTRACT_INPUT=result)
	$(call openroad_stage,flow/measure.tcl,fix_measure_result,LEVEL_DIR=$(TOP)/fix_pass MEASURE_INPUT=result)
	choice=$$(python3 flow/keep_better.py $(TOP)/fix_pass/eco.slack $(TOP)/fix_pass/result.slack \
	  $(word 4,$(FIX_PASS_MARGINS))) \
	  && if [ "$$choice" = result ]; then mv $(TOP)/fix_pass/result.odb $@; else cp $(TOP)/eco.odb $@; fi

# TRIM
# The last few misses at the top are mended on the fix stage's database by flow/eco_trim.tcl: a
# clock buffer of its own for a capture flop still under the setup margin, a larger driver for a
# pin over its slew limit, and a split leaf net where a register clock pin is over the clock slew
# target at typical. The stage starts from the fix stage's extraction, made in a session of its
# own, and the final stage reads its database. Its route can leave a net open without a report
# (run 52: a clock pad net at the clk_core port), so its result is extracted, every net that the
# extraction leaves partly unannotated is routed again (flow/reroute_open.tcl), and the stage
# fails if a net is still open after that.
TRIM_SETTINGS := setup 0.03 hold 0.03 slew 0.85 clock 0.13 split 300
$(TOP)/trim.sum: $(TOP)/fix.sum FORCE
	@$(CHECKSUM) $@ $< flow/extract.tcl flow/eco_trim.tcl flow/reroute_open.tcl -- "settings=$(TRIM_SETTINGS)"
$(TOP)/trim.odb: export CORNERS := slow typ fast
$(TOP)/trim.odb: export TRIM_INPUT := fix
$(TOP)/trim.odb: export TRIM_SETUP_MARGIN := $(word 2,$(TRIM_SETTINGS))
$(TOP)/trim.odb: export TRIM_HOLD_MARGIN := $(word 4,$(TRIM_SETTINGS))
$(TOP)/trim.odb: export TRIM_SLEW_FRACTION := $(word 6,$(TRIM_SETTINGS))
$(TOP)/trim.odb: export TRIM_CLOCK_SLEW := $(word 8,$(TRIM_SETTINGS))
$(TOP)/trim.odb: export TRIM_SPLIT_DISTANCE := $(word 10,$(TRIM_SETTINGS))
$(TOP)/trim.odb: $(TOP)/fix.odb $(TOP)/trim.sum
	$(call openroad_stage,flow/extract.tcl,trim_extract,EXTRACT_INPUT=fix)
	$(call openroad_stage,flow/eco_trim.tcl,trim)
	$(call openroad_stage,flow/extract.tcl,trim_open_extract,EXTRACT_INPUT=trim)
	$(call openroad_stage,flow/reroute_open.tcl,trim_open,OPEN_INPUT=trim OPEN_MODE=repair)
	$(call openroad_stage,flow/extract.tcl,trim_check_extract,EXTRACT_INPUT=trim)
	$(call openroad_stage,flow/reroute_open.tcl,trim_check,OPEN_INPUT=trim OPEN_MODE=check)

$(PARTITION)/%: export FINAL_INPUT := eco
$(TOP)/%: export FINAL_INPUT := trim
$(TOP)/final.odb: $(TOP)/trim.odb

# The final stage writes the hand-off database, DEF, netlist and SPEF, and reports every corner.
$(FLOW_BUILD)/%/final.sum: $(FLOW_BUILD)/%/eco.sum FORCE
	@$(CHECKSUM) $@ $< flow/final.tcl flow/slack.tcl
$(FLOW_BUILD)/%/final.odb: export CORNERS := slow typ fast
$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/eco.odb $(FLOW_BUILD)/%/final.sum
	$(call openroad_stage,flow/final.tcl,final)
# The final stage writes these beside its database. They have no rule of their own, because make
# 4.4 remade a grouped target that was reached through one of its other files.
$(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.v $(FLOW_BUILD)/%/final.spef \
  $(FLOW_BUILD)/%/final_slow.spef $(FLOW_BUILD)/%/final_typ.spef $(FLOW_BUILD)/%/final_fast.spef: $(FLOW_BUILD)/%/final.odb ;

# GDS
IHP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
IHP_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$(1)/RM_IHPSG13_1P_$(2)_c2_bm_bist.$(1)
$(PARTITION)/final.gds: $(PARTITION)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(PARTITION)/final.def --top corr_partition --out $@ \
	  --lef $(IHP_LEFS) $(call SRAM_VIEWS,lef,256x48) --gds $(IHP_GDS) $(call SRAM_VIEWS,gds,256x48) \
	  > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
$(TOP)/final.gds: $(TOP)/final.odb $(PARTITION)/final.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(TOP)/final.def --top corr_top --out $@ \
	  --lef $(IHP_LEFS) $(call SRAM_VIEWS,lef,256x64) $(PARTITION)/corr_partition.lef \
	  --gds $(IHP_GDS) $(call SRAM_VIEWS,gds,256x64) $(call SRAM_VIEWS,gds,256x48) $(PARTITION)/final.gds \
	  > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

# LAYOUT PICTURES
$(FLOW_BUILD)/%.png: export QT_QPA_PLATFORM := offscreen
$(FLOW_BUILD)/%.png: export IMAGE_STAGE = $(notdir $*)
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb flow/image.tcl
	$(call openroad_stage,flow/image.tcl,image_$(notdir $*))

# HAND-OFF VIEWS
# Each corner's timing model comes from a session of its own on the routed level, and the slow
# session also writes the abstract. The SDC that the level above reads is written for each mode
# and corner, because it carries the clock latency measured at that corner.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
# The partition's views are bounded for the slew and derate that the top may present at its
# pins (flow/view_bounds.tcl, Physical design, Partition view bounds): a data input may see up to
# VIEW_INPUT_SLEW and the clock pin up to VIEW_CLOCK_SLEW, and the views carry both as limits.
$(PARTITION)/%: export VIEW_INPUT_SLEW := 0.5
$(PARTITION)/%: export VIEW_CLOCK_SLEW := 0.25
$(FLOW_BUILD)/%/views.sum: $(FLOW_BUILD)/%/final.sum FORCE
	@$(CHECKSUM) $@ $< flow/views.tcl flow/view_bounds.tcl flow/view_bounds.py flow/slack.tcl \
	  -- "input slew=$(VIEW_INPUT_SLEW)" "clock slew=$(VIEW_CLOCK_SLEW)"
$(FLOW_BUILD)/%/sdc.sum: $(FLOW_BUILD)/%/final.sum FORCE
	@$(CHECKSUM) $@ $< flow/interface_sdc.tcl $(foreach mode,$(VIEW_MODES),flow/$(LEVEL)_$(mode).sdc)

# Arguments: level, corner
define corner_views
$(FLOW_BUILD)/$(1)/$(1)_$(2).lib: export CORNERS := $(2)
$(FLOW_BUILD)/$(1)/$(1)_$(2).lib: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/views.sum
	$$(call openroad_stage,flow/views.tcl,views_$(2))
	$$(if $$(VIEW_INPUT_SLEW),$$(call openroad_stage,flow/view_bounds.tcl,view_bounds_$(2),VIEW_BOUNDS_OUT=$$(@D)/$(1)_$(2).bounds))
	$$(if $$(VIEW_INPUT_SLEW),python3 flow/view_bounds.py $$(@D)/$(1)_$(2).raw.lib $$(@D)/$(1)_$(2).bounds $$@)
endef

# Arguments: level, mode, corner
define mode_sdc
$(FLOW_BUILD)/$(1)/$(1)_$(2)_$(3).sdc: export CORNERS := $(3)
$(FLOW_BUILD)/$(1)/$(1)_$(2)_$(3).sdc: export VIEW_MODE := $(2)
$(FLOW_BUILD)/$(1)/$(1)_$(2)_$(3).sdc: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/sdc.sum
	$$(call openroad_stage,flow/interface_sdc.tcl,sdc_$(2)_$(3))
endef

$(foreach level,corr_partition corr_top,\
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(level),$(corner))))\
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_sdc,$(level),$(mode),$(corner)))))\
  $(eval $(FLOW_BUILD)/$(level)/$(level).lef: $(FLOW_BUILD)/$(level)/$(level)_slow.lib ;))

LEVEL_VIEWS = $(FLOW_BUILD)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/$(1)/$(1)_$(corner).lib)
LEVEL_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/$(1)/$(1)_$(mode)_$(corner).sdc))
PARTITION_VIEWS := $(call LEVEL_VIEWS,corr_partition)
# The top's placement already times through the partition's slow view, so its floorplan, and with
# it every later stage, follows the views by content.
$(TOP)/floorplan.sum: $(PARTITION_VIEWS)
$(TOP)/cts.sum: $(TOP)/place.sum $(PARTITION_VIEWS) FORCE
	@$(CHECKSUM) $@ $(TOP)/place.sum flow/cts.tcl flow/corners.tcl flow/clock_tree.tcl flow/clock_trunk.tcl $(PARTITION_VIEWS) -- "setup repair=$(CTS_SETUP_REPAIR)"

