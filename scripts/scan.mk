FLOW_BUILD ?= build/flow
PDK_ROOT ?= /opt/pdk
SCAN_BUILD := build/scan
FOUR_STATE_BUILD := build/fourstate

.PHONY: scan-shift scan-shift-corr_partition scan-shift-corr_top scan-shift-bad four-state four-state-bad

# SIMULATION MODELS
# Icarus copy of the IHP cell models with 10 ps on every flop output. With zero delay a flop
# behind a clock gate or a deeper branch of the tree takes the new value of its neighbour.
IHP_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IHP_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELLS := $(SCAN_BUILD)/models/sg13g2_stdcell.v
SIM_MODELS := $(IHP_VERILOG)/sg13g2_udp.v $(SIM_CELLS) \
  $(foreach size,256x48 256x64,$(IHP_SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(IHP_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(SIM_CELLS): $(IHP_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*buf) (\(Q(_N)?, )/\1 #0.01 \2/' $< > $@
	@test "$$(grep -c 'buf #0.01 (Q' $@)" -ge 10 || { echo "$@: flop outputs not found"; rm -f $@; exit 1; }

# NETLISTS
# The flow's final netlists by default, which make builds first. A placed netlist written here
# from place.odb can be named instead while the layout is not routed (SCAN_INPUTS=place).
SCAN_INPUTS ?= final
ifeq ($(SCAN_INPUTS),final)
scan_netlist = $(FLOW_BUILD)/$(1)/final.v
else
scan_netlist = $(SCAN_BUILD)/$(1)/place.v
endif
SCAN_PARTITION_NETLIST ?= $(call scan_netlist,corr_partition)
SCAN_TOP_NETLIST ?= $(call scan_netlist,corr_top)

$(SCAN_BUILD)/%/place.v: scan-placed-netlist
	@mkdir -p $(@D)
	@test -f $(FLOW_BUILD)/$*/place.odb || { echo "$(FLOW_BUILD)/$*/place.odb is missing"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_BUILD)/$*/place.odb $@.part > $(@D)/write_netlist.tcl
	openroad -no_init -exit -threads 1 $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { cat $(@D)/write_netlist.log; exit 1; }
	mv $@.part $@

.PHONY: scan-placed-netlist
scan-placed-netlist:

# SCAN SHIFT
scan-shift: scan-shift-corr_partition scan-shift-corr_top

scan-shift-corr_partition: $(SIM_CELLS) $(SCAN_PARTITION_NETLIST)
	python3 scripts/scan_shift.py --level corr_partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --models $(SIM_MODELS) --out $(SCAN_BUILD)/corr_partition

scan-shift-corr_top: $(SIM_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	python3 scripts/scan_shift.py --level corr_top --netlist $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) \
	  --models $(SIM_MODELS) --out $(SCAN_BUILD)/corr_top

# The check must fail on the copy of the partition netlist in which two chains cross.
scan-shift-bad: $(SIM_CELLS) $(SCAN_PARTITION_NETLIST)
	@mkdir -p $(SCAN_BUILD)/bad
	python3 tests/cases/scan_cross_chains.py $(SCAN_PARTITION_NETLIST) $(SCAN_BUILD)/bad/corr_partition.v
	if python3 scripts/scan_shift.py --level corr_partition --netlist $(SCAN_BUILD)/bad/corr_partition.v \
	    --models $(SIM_MODELS) --out $(SCAN_BUILD)/bad > $(SCAN_BUILD)/bad/check.log 2>&1; then \
	  echo "scan shift passed a netlist with crossed chains"; exit 1; fi
	grep -E '^FAIL' $(SCAN_BUILD)/bad/check.log
	grep -q -E '^FAIL shift chain 2: .*carries the pattern of chain 5' $(SCAN_BUILD)/bad/check.log
	grep -q -E '^FAIL shift chain 5: .*carries the pattern of chain 2' $(SCAN_BUILD)/bad/check.log
	@echo "scan shift failed on the crossed chains, as it must"

# FOUR-STATE SIMULATION
# The RTL with the IHP wrappers by default. FOUR_STATE_SOURCE=netlist runs the synthesized
# netlists instead, or any netlists given in FOUR_STATE_NETLIST.
FOUR_STATE_SOURCE ?= rtl
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/corr_top/synth.v $(FLOW_BUILD)/corr_partition/synth.v
FOUR_STATE_RTL = $(shell python3 scripts/rtl_files.py corr_top rtl rtl/ihp)
FOUR_STATE_FILES = $(if $(filter rtl,$(FOUR_STATE_SOURCE)),$(FOUR_STATE_RTL),$(FOUR_STATE_NETLIST))

four-state: $(SIM_CELLS)
	scripts/four_state.sh $(FOUR_STATE_BUILD)/$(FOUR_STATE_SOURCE) $(FOUR_STATE_FILES) $(SIM_MODELS)

# The check must fail on the copy of the synthesized top whose s_axi_bresp flop has lost its reset.
four-state-bad: $(SIM_CELLS)
	@mkdir -p $(FOUR_STATE_BUILD)/bad
	python3 tests/cases/four_state_drop_reset.py $(FLOW_BUILD)/corr_top/synth.v 's_axi_bresp[1]' \
	  $(FOUR_STATE_BUILD)/bad/corr_top.v
	if scripts/four_state.sh $(FOUR_STATE_BUILD)/bad $(FOUR_STATE_BUILD)/bad/corr_top.v \
	    $(FLOW_BUILD)/corr_partition/synth.v $(SIM_MODELS) > $(FOUR_STATE_BUILD)/bad/check.log 2>&1; then \
	  echo "four-state check passed a flop without reset"; exit 1; fi
	grep -E '^FOURSTATE (UNKNOWN|FAIL)' $(FOUR_STATE_BUILD)/bad/check.log | head -n 3
	grep -q -E '^FOURSTATE UNKNOWN .*s_axi_bresp' $(FOUR_STATE_BUILD)/bad/check.log
	@echo "four-state check failed on the flop without reset, as it must"
