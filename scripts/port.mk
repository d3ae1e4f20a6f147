FLOW_BUILD ?= build/flow
PORT_BUILD := build/port
PORT_TESTS ?= stalls workload reset_core reset_axi reset_sample
PORT_FINAL ?= auto

.PHONY: port port-rtl port-rtl-bad port-netlist port-netlist-bad

port: port-rtl port-netlist

# SHARED RTL AND WRAPPER PORTS
port-rtl:
	@mkdir -p $(PORT_BUILD)
	python3 scripts/port_rtl.py --flow-build $(FLOW_BUILD) 2>&1 | tee $(PORT_BUILD)/port_rtl.log; \
	  exit $${PIPESTATUS[0]}

# The check runs on a copy of the checkout with one sky130 wrapper port widened, and must fail on that port.
port-rtl-bad:
	rm -rf $(PORT_BUILD)/rtl_bad
	mkdir -p $(PORT_BUILD)/rtl_bad
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(PORT_BUILD)/rtl_bad
	patch -s -d $(PORT_BUILD)/rtl_bad -p1 < tests/cases/port_rtl_bad.patch
	if python3 scripts/port_rtl.py --root $(PORT_BUILD)/rtl_bad --flow-build $(FLOW_BUILD) \
	    > $(PORT_BUILD)/rtl_bad.log 2>&1; then \
	  cat $(PORT_BUILD)/rtl_bad.log; echo "port_rtl.py passed a changed wrapper port"; exit 1; fi
	grep -E '^FAIL mem_256x48: port addr ' $(PORT_BUILD)/rtl_bad.log
	@echo "port_rtl.py failed on the changed wrapper port, as it must"

# BOTH NETLISTS ON ONE BENCH
port-netlist:
	@mkdir -p $(PORT_BUILD)
	python3 scripts/port_netlist.py run --flow-build $(FLOW_BUILD) --out $(PORT_BUILD)/netlist \
	  --final $(PORT_FINAL) $(PORT_TESTS) 2>&1 | tee $(PORT_BUILD)/port_netlist.log; \
	  exit $${PIPESTATUS[0]}

# The flop count must fail on a sky130 netlist with one flop removed, and the trace comparison on a sky130
# trace with one result bit flipped. Both start from the outputs of port-netlist.
port-netlist-bad:
	rm -rf $(PORT_BUILD)/netlist_bad
	mkdir -p $(PORT_BUILD)/netlist_bad
	awk -f tests/cases/port_drop_flop.awk $(FLOW_BUILD)/corr_top_sky130/synth.v > $(PORT_BUILD)/netlist_bad/sky130.v
	if python3 scripts/port_netlist.py count --flow-build $(FLOW_BUILD) --sky130 $(PORT_BUILD)/netlist_bad/sky130.v \
	    > $(PORT_BUILD)/netlist_bad/count.log 2>&1; then \
	  cat $(PORT_BUILD)/netlist_bad/count.log; echo "port_netlist.py passed a netlist with a flop removed"; exit 1; fi
	grep -E '^FAIL flops' $(PORT_BUILD)/netlist_bad/count.log
	test -s $(PORT_BUILD)/netlist/ihp/stalls.trace -a -s $(PORT_BUILD)/netlist/sky130/stalls.trace
	awk -f tests/cases/port_flip_bit.awk $(PORT_BUILD)/netlist/sky130/stalls.trace > $(PORT_BUILD)/netlist_bad/sky130.trace
	if python3 scripts/port_netlist.py compare $(PORT_BUILD)/netlist/ihp/stalls.trace \
	    $(PORT_BUILD)/netlist_bad/sky130.trace > $(PORT_BUILD)/netlist_bad/compare.log 2>&1; then \
	  cat $(PORT_BUILD)/netlist_bad/compare.log; echo "port_netlist.py passed a trace with a flipped bit"; exit 1; fi
	grep -E '^FAIL trace .* in result_data: ' $(PORT_BUILD)/netlist_bad/compare.log
	@echo "port_netlist.py failed on the removed flop and on the flipped bit, as it must"
