LEF_BUILD := build/lef
LEF_CELLS = $(IHP_LEFS) $(call SRAM_VIEWS,lef,256x64) $(PARTITION)/corr_partition.lef
CHECK_LEF = python3 scripts/check_lef.py --macro corr_top --def $(TOP)/final.def --cells $(LEF_CELLS) --lef

.PHONY: lef-corr_top lef-corr_top-bad

# TOP ABSTRACT
# No level above the top reads its abstract in sign-off, so this check stands in for that. Flow
# outputs are not prerequisites, so that the check never starts a flow stage, and it fails on
# any input that is missing.
lef-corr_top:
	@mkdir -p $(LEF_BUILD)
	$(CHECK_LEF) $(TOP)/corr_top.lef 2>&1 | tee $(LEF_BUILD)/corr_top.log; exit $${PIPESTATUS[0]}

# The check must fail on the damaged copy that tests/cases describes, once for each damage, and
# on a copy without its obstructions.
lef-corr_top-bad:
	@mkdir -p $(LEF_BUILD)
	awk -f tests/cases/lef_damage_top.awk $(TOP)/corr_top.lef > $(LEF_BUILD)/damaged.lef
	if $(CHECK_LEF) $(LEF_BUILD)/damaged.lef > $(LEF_BUILD)/damaged.log 2>&1; then \
	  cat $(LEF_BUILD)/damaged.log; echo "check_lef.py passed a damaged abstract"; exit 1; fi
	grep -E '^FAIL (size|pin result_valid|obstruction Metal4):' $(LEF_BUILD)/damaged.log
	test $$(grep -cE '^FAIL (size|pin result_valid|obstruction Metal4):' $(LEF_BUILD)/damaged.log) -eq 3
	sed '/^ *OBS$$/,/^ *END$$/d' $(TOP)/corr_top.lef > $(LEF_BUILD)/cut.lef
	if $(CHECK_LEF) $(LEF_BUILD)/cut.lef > $(LEF_BUILD)/cut.log 2>&1; then \
	  cat $(LEF_BUILD)/cut.log; echo "check_lef.py passed an abstract without obstructions"; exit 1; fi
	grep -E '^FAIL input: .* no OBS ' $(LEF_BUILD)/cut.log
	@echo "check_lef.py failed on the damaged abstract and on the one without obstructions, as it must"
