# PROJECT CHECKS AND HAND-OFF OF THE RELEASE 1.5 TOPS
# The checks of each product's earlier top, run through the same make variables on the top that
# the ECO of eco/carry/ left. The partitions are unchanged. Each check waits for carry-final,
# fast-carry-final or deep-carry-final, which rebuild only what changed, or reads the result files
# alone.
# The sign-off levels keep their names (atu_top_eco, atu_top_fast, atu_top_deep_eco), so
# ir-share and deep-eco-ir-share already read the reports of these tops.
CARRY_OWN := $(CARRY_BUILD)/own
CARRY_SCAN := $(CARRY_BUILD)/scan
CARRY_CHECK := $(CARRY_OWN)/check
CARRY_VIEWS = $(foreach corner,SS TT FF,$(CARRY_TOP)/atu_top_$(corner).lib)
CARRY_OWN_VARS = THREADS=$(OWN_THREADS) OWN_BUILD=$(CARRY_OWN) \
	OWN_LOOKUP_DB=$(LOOKUP_BUILD)/final.odb OWN_TOP_DB=$(CARRY_TOP)/final.odb

FAST_CARRY_BUILD := $(BUILD)/carry_fast
FAST_CARRY_CHECK := $(FAST_CARRY_BUILD)/own/check
FAST_CARRY_VIEWS = $(foreach corner,SS TT FF,$(FAST_CARRY_TOP)/atu_top_$(corner).lib)
FAST_CARRY_OWN_VARS = THREADS=$(OWN_THREADS) OWN_BUILD=$(FAST_CARRY_BUILD)/own \
	OWN_LOOKUP_DB=$(FAST_LOOKUP_BUILD)/final.odb OWN_TOP_DB=$(FAST_CARRY_TOP)/final.odb
FAST_CARRY_SCAN_VARS = THREADS=$(OWN_THREADS) SCAN_BUILD=$(FAST_CARRY_BUILD)/scan \
	SCAN_LOOKUP_DB=$(FAST_LOOKUP_BUILD)/final.odb SCAN_TOP_DB=$(FAST_CARRY_TOP)/final.odb

DEEP_CARRY_CHECK := $(DEEP_CARRY_BUILD)/own/check
DEEP_CARRY_VIEWS = $(foreach corner,SS TT FF,$(DEEP_CARRY_TOP)/atu_top_$(corner).lib)
DEEP_CARRY_OWN_VARS = THREADS=$(OWN_THREADS) OWN_BUILD=$(DEEP_CARRY_BUILD)/own \
	OWN_LOOKUP_DB=$(DEEP_LOOKUP_BUILD)/final.odb OWN_TOP_DB=$(DEEP_CARRY_TOP)/final.odb

.PHONY: carry-checks carry-benches deep-carry-benches carry-flat-timing carry-clock-tree carry-xcheck carry-scan \
	carry-rules carry-top-check carry-model-compare carry-handoff
.PHONY: fast-carry-checks fast-carry-own fast-carry-scan fast-carry-rules fast-carry-floorplan \
	fast-carry-model-compare fast-carry-vt-share fast-carry-handoff
.PHONY: deep-carry-checks deep-carry-own deep-carry-xcheck deep-carry-scan deep-carry-rules deep-carry-floorplan \
	deep-carry-vt-share deep-carry-model-compare deep-carry-handoff

# BENCHES OF THE CHECKS
# The simulations take their benches from tb/, so a patch in the copies that touches them must
# stop the checks, as for 1.1. The grade's top is built from the 1.1 copy.
carry-benches: carry-src
	@status=0; for file in $(ECO_CHECK_BENCHES); do \
		cmp -s $$file $(CARRY_SRC)/$$file || { echo "FAIL $$file is patched, the carry checks would run the released file"; status=1; }; \
	done; exit $$status

deep-carry-benches: deep-carry-src
	@status=0; for file in $(ECO_CHECK_BENCHES); do \
		cmp -s $$file $(DEEP_CARRY_SRC)/$$file || { echo "FAIL $$file is patched, the carry checks would run the released file"; status=1; }; \
	done; exit $$status

# MANUFACTURABILITY RULES OF THE THREE TOPS
CARRY_RULES_LOGS := $(addsuffix /rules.log,$(CARRY_TOP) $(FAST_CARRY_TOP) $(DEEP_CARRY_TOP))

$(CARRY_RULES_LOGS): private THREADS = 4
$(CARRY_RULES_LOGS): %/rules.log: %/final.odb flow/check_rules.tcl
	RULES_LEVEL=top RULES_DATABASE=$< $(PNR) flow/check_rules.tcl > $@.new 2>&1; \
		status=$$?; grep -E '^(VIOLATION|rule|PASS|FAIL)' $@.new; \
		if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# ROUTING GUIDES FOR THE GAP CHECK
# The guides stored in each final database are those of the route that the ECO started from,
# with the ECO's incremental route in place for the nets that it touched. Each file is made by a
# make of its own after the top, as for the 1.4 top.
define carry_guides
$(1)/route.guide: $(2)/final.odb
	@mkdir -p $(1)
	printf 'read_db %s\nwrite_guides %s\n' $$< $$@ > $(1)/guides.tcl
	$$(PNR) $(1)/guides.tcl > $(1)/guides.log 2>&1 || { tail -20 $(1)/guides.log; rm -f $$@; exit 1; }
endef

$(eval $(call carry_guides,$(CARRY_CHECK),$(CARRY_TOP)))
$(eval $(call carry_guides,$(FAST_CARRY_CHECK),$(FAST_CARRY_TOP)))
$(eval $(call carry_guides,$(DEEP_CARRY_CHECK),$(DEEP_CARRY_TOP)))

# 1.1 UNIT
carry-checks: carry-flat-timing carry-clock-tree carry-xcheck carry-scan carry-rules carry-top-check

carry-flat-timing carry-clock-tree: carry-final
	$(MAKE) $(patsubst carry-%,%,$@) $(CARRY_OWN_VARS)

# Only the simulation takes the patched netlist. TOP_NETLIST stays, because the 1.0 top that
# both ECOs start from is built from it.
carry-xcheck: carry-final carry-benches
	$(MAKE) xcheck-top-synth xcheck-top-layout $(CARRY_OWN_VARS) XCHECK_TOP_NETLIST=$(CARRY_SYNTH)/netlist.v

carry-scan: carry-final carry-benches
	$(MAKE) scan-top THREADS=$(OWN_THREADS) SCAN_BUILD=$(CARRY_SCAN) SCAN_LOOKUP_DB=$(LOOKUP_BUILD)/final.odb \
		SCAN_TOP_DB=$(CARRY_TOP)/final.odb

carry-rules: $(CARRY_TOP)/rules.log

# The target fails unless both gaps show a global route.
carry-top-check: carry-final
	$(MAKE) $(CARRY_CHECK)/route.guide
	$(MAKE) top-check THREADS=$(OWN_THREADS) TOP_CHECK_DB=$(CARRY_TOP)/final.odb TOP_CHECK_GUIDES=$(CARRY_CHECK)/route.guide \
		TOP_CHECK_LOGS=$(CARRY_CHECK)
	@routes=$$(grep -c '^[a-z]* gap, global route:' $(CARRY_CHECK)/check_gaps.log); \
		if [ "$$routes" -ne 2 ]; then echo "FAIL gap check found a global route in $$routes of 2 gaps"; exit 1; fi

carry-model-compare: carry-views
	$(MAKE) model-compare $(CARRY_OWN_VARS) MODEL_VIEWS=$(CARRY_TOP)

# Hand-off views
CARRY_HANDOFF := $(BUILD)/handoff_carry

carry-handoff: carry-final carry-views carry-rules carry-model-compare $(LOOKUP_VIEWS) $(LOOKUP_BUILD)/rules.log
	rm -rf $(CARRY_HANDOFF)
	@mkdir -p $(CARRY_HANDOFF)/atu_lookup $(CARRY_HANDOFF)/atu_top
	cp $(LOOKUP_BUILD)/final.gds $(CARRY_HANDOFF)/atu_lookup/atu_lookup.gds
	cp $(LOOKUP_BUILD)/atu_lookup.lef $(LOOKUP_BUILD)/atu_lookup_SS.lib $(LOOKUP_BUILD)/atu_lookup_TT.lib \
		$(LOOKUP_BUILD)/atu_lookup_FF.lib $(CARRY_HANDOFF)/atu_lookup/
	cp $(LOOKUP_BUILD)/final.v $(CARRY_HANDOFF)/atu_lookup/atu_lookup.v
	cp $(LOOKUP_BUILD)/final.spef $(CARRY_HANDOFF)/atu_lookup/atu_lookup.spef
	cp $(CARRY_TOP)/final.gds $(CARRY_HANDOFF)/atu_top/atu_top.gds
	cp $(CARRY_VIEWS) $(CARRY_HANDOFF)/atu_top/
	cp $(CARRY_TOP)/final.v $(CARRY_HANDOFF)/atu_top/atu_top.v
	cp $(CARRY_TOP)/final.spef $(CARRY_HANDOFF)/atu_top/atu_top.spef
	LOOKUP_DB=$(CARRY_TOP)/final.odb LOOKUP_LEF=$(CARRY_HANDOFF)/atu_top/atu_top.lef $(PNR) flow/top/abstract.tcl \
		> $(CARRY_HANDOFF)/atu_top/abstract.log 2>&1 || { tail -20 $(CARRY_HANDOFF)/atu_top/abstract.log; exit 1; }
	for mode in func shift; do \
		HANDOFF_LEVEL=lookup HANDOFF_SDC=constraints/atu_lookup_$$mode.sdc HANDOFF_OUT=$(CARRY_HANDOFF)/atu_lookup/atu_lookup_$$mode.sdc \
			$(HANDOFF_LOOKUP_ENV) $(PNR) flow/handoff_sdc.tcl > $(CARRY_HANDOFF)/atu_lookup/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(CARRY_HANDOFF)/atu_lookup/sdc_$$mode.log; exit 1; }; \
		HANDOFF_LEVEL=top HANDOFF_SDC=constraints/atu_top_$$mode.sdc HANDOFF_OUT=$(CARRY_HANDOFF)/atu_top/atu_top_$$mode.sdc \
			$(CARRY_ENV) $(PNR) flow/handoff_sdc.tcl > $(CARRY_HANDOFF)/atu_top/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(CARRY_HANDOFF)/atu_top/sdc_$$mode.log; exit 1; }; \
	done
	python3 flow/handoff_reports.py $(CARRY_HANDOFF) \
		--level atu_lookup $(HANDOFF_SIGNOFF)/atu_lookup $(LOOKUP_BUILD)/rules.log \
		--level atu_top $(HANDOFF_SIGNOFF)/atu_top_eco $(CARRY_TOP)/rules.log
	commit=$$(git rev-parse HEAD); \
		if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit=$$commit-dirty; fi; \
		{ echo "Release 1.5 of the range translation unit"; \
		echo "Commit $$commit"; \
		echo "atu_top is the 1.1 top changed by the ECO of eco/carry/ (a pending command is carried through an APB reset, FLT_* and CNT_* are kept)."; \
		echo "The atu_lookup views are unchanged from release 1.0."; } > $(CARRY_HANDOFF)/RELEASE
	@cat $(CARRY_HANDOFF)/RELEASE
	@ls -l $(CARRY_HANDOFF)/atu_lookup $(CARRY_HANDOFF)/atu_top

# 1.2 GHZ GRADE
# The partition parts run as in the grade's own checks, on its unchanged partition.
fast-carry-checks: fast-carry-own fast-carry-scan fast-carry-rules fast-carry-floorplan fast-carry-model-compare \
	fast-carry-vt-share

fast-carry-own: fast-carry-final carry-benches
	$(FAST_ENV) $(MAKE) flat-timing clock-tree xcheck $(FAST_TOP_VARS) $(FAST_CARRY_OWN_VARS) \
		XCHECK_TOP_NETLIST=$(FAST_CARRY_SYNTH)/netlist.v

fast-carry-scan: fast-carry-final carry-benches
	$(MAKE) scan $(FAST_TOP_VARS) $(FAST_CARRY_SCAN_VARS)

fast-carry-rules: $(FAST_CARRY_TOP)/rules.log
	$(MAKE) lookup-rules $(FAST_TOP_VARS)

fast-carry-floorplan: fast-carry-final
	$(MAKE) lookup-check $(FAST_TOP_VARS)
	$(MAKE) $(FAST_CARRY_CHECK)/route.guide
	$(MAKE) top-check $(FAST_TOP_VARS) THREADS=$(OWN_THREADS) TOP_CHECK_DB=$(FAST_CARRY_TOP)/final.odb \
		TOP_CHECK_GUIDES=$(FAST_CARRY_CHECK)/route.guide TOP_CHECK_LOGS=$(FAST_CARRY_CHECK)
	@routes=$$(grep -c '^[a-z]* gap, global route:' $(FAST_CARRY_CHECK)/check_gaps.log); \
		if [ "$$routes" -ne 2 ]; then echo "FAIL gap check found a global route in $$routes of 2 gaps"; exit 1; fi

fast-carry-model-compare: fast-carry-views
	$(FAST_ENV) $(MAKE) model-compare $(FAST_TOP_VARS) $(FAST_CARRY_OWN_VARS) MODEL_DIR=$(FAST_CARRY_BUILD)/own/model \
		MODEL_VIEWS=$(FAST_CARRY_TOP)

fast-carry-vt-share: fast-carry-final
	python3 flow/check_vt_share.py $(FAST_LOOKUP_BUILD)/final.def $(FAST_CARRY_TOP)/final.def
	python3 flow/check_vt_share.py $(FAST_LOOKUP_BUILD)/final.def:8 $(FAST_CARRY_TOP)/final.def

# Hand-off views
FAST_CARRY_HANDOFF := $(BUILD)/handoff_fast_carry

fast-carry-handoff: fast-carry-final fast-carry-views fast-carry-rules fast-carry-model-compare
	rm -rf $(FAST_CARRY_HANDOFF)
	@mkdir -p $(FAST_CARRY_HANDOFF)/atu_lookup $(FAST_CARRY_HANDOFF)/atu_top
	cp $(FAST_LOOKUP_BUILD)/final.gds $(FAST_CARRY_HANDOFF)/atu_lookup/atu_lookup.gds
	cp $(FAST_LOOKUP_BUILD)/atu_lookup.lef $(FAST_LOOKUP_BUILD)/atu_lookup_SS.lib $(FAST_LOOKUP_BUILD)/atu_lookup_TT.lib \
		$(FAST_LOOKUP_BUILD)/atu_lookup_FF.lib $(FAST_CARRY_HANDOFF)/atu_lookup/
	cp $(FAST_LOOKUP_BUILD)/final.v $(FAST_CARRY_HANDOFF)/atu_lookup/atu_lookup.v
	cp $(FAST_LOOKUP_BUILD)/final.spef $(FAST_CARRY_HANDOFF)/atu_lookup/atu_lookup.spef
	cp $(FAST_CARRY_TOP)/final.gds $(FAST_CARRY_HANDOFF)/atu_top/atu_top.gds
	cp $(FAST_CARRY_VIEWS) $(FAST_CARRY_HANDOFF)/atu_top/
	cp $(FAST_CARRY_TOP)/final.v $(FAST_CARRY_HANDOFF)/atu_top/atu_top.v
	cp $(FAST_CARRY_TOP)/final.spef $(FAST_CARRY_HANDOFF)/atu_top/atu_top.spef
	LOOKUP_DB=$(FAST_CARRY_TOP)/final.odb LOOKUP_LEF=$(FAST_CARRY_HANDOFF)/atu_top/atu_top.lef $(PNR) flow/top/abstract.tcl \
		> $(FAST_CARRY_HANDOFF)/atu_top/abstract.log 2>&1 || { tail -20 $(FAST_CARRY_HANDOFF)/atu_top/abstract.log; exit 1; }
	for mode in func shift; do \
		$(FAST_ENV) HANDOFF_LEVEL=lookup HANDOFF_SDC=constraints/atu_lookup_$$mode.sdc \
			HANDOFF_OUT=$(FAST_CARRY_HANDOFF)/atu_lookup/atu_lookup_$$mode.sdc LOOKUP_BUILD=$(FAST_LOOKUP_BUILD) \
			LOOKUP_SDC=constraints/atu_lookup_func.sdc LOOKUP_NET_LAYERS=tools/net_layers.tcl \
			$(PNR) flow/handoff_sdc.tcl > $(FAST_CARRY_HANDOFF)/atu_lookup/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(FAST_CARRY_HANDOFF)/atu_lookup/sdc_$$mode.log; exit 1; }; \
		$(FAST_CARRY_ENV) HANDOFF_LEVEL=top HANDOFF_SDC=constraints/atu_top_$$mode.sdc \
			HANDOFF_OUT=$(FAST_CARRY_HANDOFF)/atu_top/atu_top_$$mode.sdc \
			$(PNR) flow/handoff_sdc.tcl > $(FAST_CARRY_HANDOFF)/atu_top/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(FAST_CARRY_HANDOFF)/atu_top/sdc_$$mode.log; exit 1; }; \
	done
	python3 flow/handoff_reports.py $(FAST_CARRY_HANDOFF) \
		--level atu_lookup $(HANDOFF_SIGNOFF)/atu_lookup_fast $(FAST_LOOKUP_BUILD)/rules.log \
		--level atu_top $(HANDOFF_SIGNOFF)/atu_top_fast $(FAST_CARRY_TOP)/rules.log
	commit=$$(git rev-parse HEAD); \
		if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit=$$commit-dirty; fi; \
		{ echo "Release 1.5 of the range translation unit, the 1.2 GHz grade (clk 0.833 ns)"; \
		echo "Commit $$commit"; \
		echo "atu_top is the 1.2 grade top changed by the ECO of eco/carry/ (a pending command is carried through an APB reset, FLT_* and CNT_* are kept)."; \
		echo "atu_lookup is the 1.2 grade partition, unchanged."; } > $(FAST_CARRY_HANDOFF)/RELEASE
	@cat $(FAST_CARRY_HANDOFF)/RELEASE
	@ls -l $(FAST_CARRY_HANDOFF)/atu_lookup $(FAST_CARRY_HANDOFF)/atu_top

# 1,023-SEGMENT DERIVATIVE
deep-carry-checks: deep-carry-own deep-carry-xcheck deep-carry-scan deep-carry-rules deep-carry-floorplan \
	deep-carry-vt-share deep-carry-model-compare

# Flat timing in both modes, insertion and skew across the hierarchy
deep-carry-own: deep-carry-final
	$(DEEP_ENV) CLOCK_SRAMS=$(DEEP_SRAMS) $(MAKE) flat-timing clock-tree $(DEEP_TOP_VARS) $(DEEP_CARRY_OWN_VARS)

# Four-state reset of the patched synthesized netlist and of the routed netlists
deep-carry-xcheck: deep-carry-final deep-carry-benches
	$(DEEP_ENV) $(MAKE) xcheck $(DEEP_TOP_VARS) $(DEEP_CARRY_OWN_VARS) XCHECK_DEFINES=+define+$(DEEP_DEFINES) \
		XCHECK_TOP_NETLIST=$(DEEP_CARRY_SYNTH)/netlist.v

deep-carry-scan: deep-carry-final deep-carry-benches
	$(MAKE) scan $(DEEP_TOP_VARS) THREADS=$(OWN_THREADS) SCAN_BUILD=$(DEEP_CARRY_BUILD)/scan \
		SCAN_LOOKUP_DB=$(DEEP_LOOKUP_BUILD)/final.odb SCAN_TOP_DB=$(DEEP_CARRY_TOP)/final.odb

deep-carry-rules: $(DEEP_CARRY_TOP)/rules.log

deep-carry-floorplan: deep-carry-final
	$(MAKE) $(DEEP_CARRY_CHECK)/route.guide
	$(MAKE) top-check $(DEEP_TOP_VARS) THREADS=$(OWN_THREADS) TOP_CHECK_DB=$(DEEP_CARRY_TOP)/final.odb \
		TOP_CHECK_GUIDES=$(DEEP_CARRY_CHECK)/route.guide TOP_CHECK_LOGS=$(DEEP_CARRY_CHECK)
	@routes=$$(grep -c '^[a-z]* gap, global route:' $(DEEP_CARRY_CHECK)/check_gaps.log); \
		if [ "$$routes" -ne 2 ]; then echo "FAIL gap check found a global route in $$routes of 2 gaps"; exit 1; fi

# SLVT share of the top, then over the unit: eight partitions and the top
deep-carry-vt-share: deep-carry-final
	python3 flow/check_vt_share.py $(DEEP_CARRY_TOP)/final.def
	python3 flow/check_vt_share.py $(DEEP_LOOKUP_BUILD)/final.def:8 $(DEEP_CARRY_TOP)/final.def

deep-carry-model-compare: deep-carry-views
	$(DEEP_ENV) $(MAKE) model-compare $(DEEP_TOP_VARS) $(DEEP_CARRY_OWN_VARS) MODEL_DIR=$(DEEP_CARRY_BUILD)/own/model \
		MODEL_VIEWS=$(DEEP_CARRY_TOP)

# Hand-off views. The partition's rules are checked by a make of its own, and not through
# deep-rules, whose deep-all would reach every stage of the derivative. The top's SDC of each
# mode also carries the maximum transition of the ECO tops.
DEEP_CARRY_HANDOFF := $(BUILD)/handoff_deep_carry

deep-carry-handoff: deep-carry-final deep-carry-views deep-carry-rules deep-carry-model-compare
	$(MAKE) lookup-rules $(DEEP_TOP_VARS)
	rm -rf $(DEEP_CARRY_HANDOFF)
	@mkdir -p $(DEEP_CARRY_HANDOFF)/atu_lookup $(DEEP_CARRY_HANDOFF)/atu_top
	cp $(DEEP_LOOKUP_BUILD)/final.gds $(DEEP_CARRY_HANDOFF)/atu_lookup/atu_lookup.gds
	cp $(DEEP_LOOKUP_BUILD)/atu_lookup.lef $(DEEP_LOOKUP_BUILD)/atu_lookup_SS.lib $(DEEP_LOOKUP_BUILD)/atu_lookup_TT.lib \
		$(DEEP_LOOKUP_BUILD)/atu_lookup_FF.lib $(DEEP_CARRY_HANDOFF)/atu_lookup/
	cp $(DEEP_LOOKUP_BUILD)/final.v $(DEEP_CARRY_HANDOFF)/atu_lookup/atu_lookup.v
	cp $(DEEP_LOOKUP_BUILD)/final.spef $(DEEP_CARRY_HANDOFF)/atu_lookup/atu_lookup.spef
	cp $(DEEP_CARRY_TOP)/final.gds $(DEEP_CARRY_HANDOFF)/atu_top/atu_top.gds
	cp $(DEEP_CARRY_VIEWS) $(DEEP_CARRY_HANDOFF)/atu_top/
	cp $(DEEP_CARRY_TOP)/final.v $(DEEP_CARRY_HANDOFF)/atu_top/atu_top.v
	cp $(DEEP_CARRY_TOP)/final.spef $(DEEP_CARRY_HANDOFF)/atu_top/atu_top.spef
	LOOKUP_DB=$(DEEP_CARRY_TOP)/final.odb LOOKUP_LEF=$(DEEP_CARRY_HANDOFF)/atu_top/atu_top.lef $(PNR) flow/top/abstract.tcl \
		> $(DEEP_CARRY_HANDOFF)/atu_top/abstract.log 2>&1 || { tail -20 $(DEEP_CARRY_HANDOFF)/atu_top/abstract.log; exit 1; }
	for mode in func shift; do \
		$(DEEP_ENV) HANDOFF_LEVEL=lookup HANDOFF_SDC=constraints/atu_lookup_$$mode.sdc \
			HANDOFF_OUT=$(DEEP_CARRY_HANDOFF)/atu_lookup/atu_lookup_$$mode.sdc LOOKUP_BUILD=$(DEEP_LOOKUP_BUILD) \
			LOOKUP_SDC=constraints/atu_lookup_func.sdc LOOKUP_NET_LAYERS=tools/net_layers.tcl \
			$(PNR) flow/handoff_sdc.tcl > $(DEEP_CARRY_HANDOFF)/atu_lookup/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(DEEP_CARRY_HANDOFF)/atu_lookup/sdc_$$mode.log; exit 1; }; \
		$(DEEP_CARRY_ENV) HANDOFF_LEVEL=top HANDOFF_SDC=constraints/atu_top_$$mode.sdc \
			HANDOFF_OUT=$(DEEP_CARRY_HANDOFF)/atu_top/atu_top_$$mode.sdc \
			$(PNR) flow/handoff_sdc.tcl > $(DEEP_CARRY_HANDOFF)/atu_top/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(DEEP_CARRY_HANDOFF)/atu_top/sdc_$$mode.log; exit 1; }; \
		{ echo; echo "# From $(notdir $(DEEP_ECO_SDC))"; cat $(DEEP_ECO_SDC); } >> $(DEEP_CARRY_HANDOFF)/atu_top/atu_top_$$mode.sdc; \
	done
	python3 flow/handoff_reports.py $(DEEP_CARRY_HANDOFF) \
		--level atu_lookup $(HANDOFF_SIGNOFF)/atu_lookup_deep $(DEEP_LOOKUP_BUILD)/rules.log \
		--level atu_top $(HANDOFF_SIGNOFF)/atu_top_deep_eco $(DEEP_CARRY_TOP)/rules.log
	commit=$$(git rev-parse HEAD); \
		if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit=$$commit-dirty; fi; \
		{ echo "Release 1.5 of the range translation unit, the 1,023-segment table at 1.0 GHz"; \
		echo "Commit $$commit"; \
		echo "atu_top is the 1.4 top changed by the ECO of eco/carry/ (a pending command is carried through an APB reset, FLT_* and CNT_* are kept)."; \
		echo "atu_lookup is the 1.3 derivative partition, unchanged."; } > $(DEEP_CARRY_HANDOFF)/RELEASE
	@cat $(DEEP_CARRY_HANDOFF)/RELEASE
	@ls -l $(DEEP_CARRY_HANDOFF)/atu_lookup $(DEEP_CARRY_HANDOFF)/atu_top
