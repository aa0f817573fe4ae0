# RELEASE 1.2: THE 1.2 GHZ GRADE
# The 1.1 RTL and the same scripts, run with the grade's period and budgets into folders of
# their own. The released levels keep the scripts' defaults. The sign-off configurations of
# the grade give the same figures as [[mode]] vars, and must change with them.
FAST_PERIOD_PS := 833
FAST_SPINE_BUDGET_PS := 420
FAST_SCAN_BUDGET_PS := 200
FAST_PARTITION_SCAN_BUDGET_PS := 500
FAST_TOP_M7_PITCH := 2.56
FAST_LOOKUP_VT := LVT RVT
FAST_TOP_VT := LVT RVT

FAST_ENV = CORE_PERIOD_PS=$(FAST_PERIOD_PS) SPINE_BUDGET_PS=$(FAST_SPINE_BUDGET_PS) \
	SCAN_INPUT_BUDGET_PS=$(FAST_SCAN_BUDGET_PS) SCAN_OUTPUT_BUDGET_PS=$(FAST_SCAN_BUDGET_PS) \
	PARTITION_SCAN_BUDGET_PS=$(FAST_PARTITION_SCAN_BUDGET_PS) TOP_M7_PITCH=$(FAST_TOP_M7_PITCH)

FAST_BUILD := $(BUILD)/fast
FAST_LOOKUP_BUILD := $(BUILD)/lookup_fast
FAST_TOP_BUILD := $(BUILD)/top_fast
FAST_LOOKUP_VARS = LOOKUP_BUILD=$(FAST_LOOKUP_BUILD) LOOKUP_SYNTH=$(BUILD)/synth/atu_lookup_fast \
	LOOKUP_VT="$(FAST_LOOKUP_VT)" STAGE_NOTE="$(strip $(FAST_ENV))"
FAST_TOP_VARS = $(FAST_LOOKUP_VARS) TOP_BUILD=$(FAST_TOP_BUILD) TOP_SYNTH=$(BUILD)/synth/atu_top_fast \
	TOP_NETLIST=$(BUILD)/synth/atu_top_fast/netlist.v TOP_RTL="$(ECO_RTL)" TOP_VT="$(FAST_TOP_VT)" \
	TOP_PINS_DEF=$(BUILD)/top/final.def

# Any stage of either level: make fast-lookup-place, fast-top-final and so on.
fast-lookup-%:
	$(FAST_ENV) $(MAKE) lookup-$* $(FAST_LOOKUP_VARS)

fast-top-synth: eco-src
	$(FAST_ENV) $(MAKE) top-synth $(FAST_TOP_VARS)

# The grade's top copies its pins from the 1.0 top and is placed against the grade's partition
# views, so both are built first. The 1.0 top is placed against the 1.0 views, hence their order.
fast-top-%: eco-src lookup-abstract top-final fast-lookup-abstract
	$(FAST_ENV) $(MAKE) top-$* $(FAST_TOP_VARS)

# PROJECT CHECKS
# The 1.0 checks through their make variables, on the grade's final databases and netlists.
FAST_OWN_VARS = THREADS=$(OWN_THREADS) OWN_BUILD=$(FAST_BUILD)/own \
	OWN_LOOKUP_DB=$(FAST_LOOKUP_BUILD)/final.odb OWN_TOP_DB=$(FAST_TOP_BUILD)/final.odb
FAST_SCAN_VARS = THREADS=$(OWN_THREADS) SCAN_BUILD=$(FAST_BUILD)/scan \
	SCAN_LOOKUP_DB=$(FAST_LOOKUP_BUILD)/final.odb SCAN_TOP_DB=$(FAST_TOP_BUILD)/final.odb

.PHONY: fast-all fast-checks fast-own fast-scan fast-rules fast-floorplan fast-views fast-model-compare fast-handoff
fast-all: fast-lookup-final fast-lookup-abstract fast-top-final

fast-checks: fast-own fast-scan fast-rules fast-floorplan fast-model-compare fast-vt-share vt-share-bad

fast-own: fast-all
	$(FAST_ENV) $(MAKE) flat-timing clock-tree xcheck $(FAST_TOP_VARS) $(FAST_OWN_VARS)

fast-scan: fast-all
	$(MAKE) scan $(FAST_TOP_VARS) $(FAST_SCAN_VARS)

fast-rules: fast-all
	$(MAKE) lookup-rules top-rules $(FAST_TOP_VARS)

fast-floorplan: fast-all
	$(MAKE) lookup-check top-check $(FAST_TOP_VARS)

# TIMING VIEWS OF THE TOP AGAINST FLAT TIMING
fast-views: fast-all
	$(FAST_ENV) $(MAKE) top-views $(FAST_TOP_VARS)

fast-model-compare: fast-views
	$(FAST_ENV) $(MAKE) model-compare $(FAST_TOP_VARS) $(FAST_OWN_VARS) MODEL_DIR=$(FAST_BUILD)/own/model \
		MODEL_VIEWS=$(FAST_TOP_BUILD)

# HAND-OFF VIEWS
# Both levels of the grade, in a folder of their own beside the 1.1 hand-off.
FAST_HANDOFF := $(BUILD)/handoff_fast

fast-handoff: fast-all fast-views fast-rules fast-model-compare
	rm -rf $(FAST_HANDOFF)
	@mkdir -p $(FAST_HANDOFF)/atu_lookup $(FAST_HANDOFF)/atu_top
	cp $(FAST_LOOKUP_BUILD)/final.gds $(FAST_HANDOFF)/atu_lookup/atu_lookup.gds
	cp $(FAST_LOOKUP_BUILD)/atu_lookup.lef $(FAST_LOOKUP_BUILD)/atu_lookup_SS.lib $(FAST_LOOKUP_BUILD)/atu_lookup_TT.lib \
		$(FAST_LOOKUP_BUILD)/atu_lookup_FF.lib $(FAST_HANDOFF)/atu_lookup/
	cp $(FAST_LOOKUP_BUILD)/final.v $(FAST_HANDOFF)/atu_lookup/atu_lookup.v
	cp $(FAST_LOOKUP_BUILD)/final.spef $(FAST_HANDOFF)/atu_lookup/atu_lookup.spef
	cp $(FAST_TOP_BUILD)/final.gds $(FAST_HANDOFF)/atu_top/atu_top.gds
	cp $(foreach corner,SS TT FF,$(FAST_TOP_BUILD)/atu_top_$(corner).lib) $(FAST_HANDOFF)/atu_top/
	cp $(FAST_TOP_BUILD)/final.v $(FAST_HANDOFF)/atu_top/atu_top.v
	cp $(FAST_TOP_BUILD)/final.spef $(FAST_HANDOFF)/atu_top/atu_top.spef
	LOOKUP_DB=$(FAST_TOP_BUILD)/final.odb LOOKUP_LEF=$(FAST_HANDOFF)/atu_top/atu_top.lef $(PNR) flow/top/abstract.tcl \
		> $(FAST_HANDOFF)/atu_top/abstract.log 2>&1 || { tail -20 $(FAST_HANDOFF)/atu_top/abstract.log; exit 1; }
	for mode in func shift; do \
		$(FAST_ENV) HANDOFF_LEVEL=lookup HANDOFF_SDC=constraints/atu_lookup_$$mode.sdc \
			HANDOFF_OUT=$(FAST_HANDOFF)/atu_lookup/atu_lookup_$$mode.sdc LOOKUP_BUILD=$(FAST_LOOKUP_BUILD) \
			LOOKUP_SDC=constraints/atu_lookup_func.sdc LOOKUP_NET_LAYERS=tools/net_layers.tcl \
			$(PNR) flow/handoff_sdc.tcl > $(FAST_HANDOFF)/atu_lookup/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(FAST_HANDOFF)/atu_lookup/sdc_$$mode.log; exit 1; }; \
		$(FAST_ENV) HANDOFF_LEVEL=top HANDOFF_SDC=constraints/atu_top_$$mode.sdc \
			HANDOFF_OUT=$(FAST_HANDOFF)/atu_top/atu_top_$$mode.sdc $(FAST_TOP_ENV) \
			$(PNR) flow/handoff_sdc.tcl > $(FAST_HANDOFF)/atu_top/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(FAST_HANDOFF)/atu_top/sdc_$$mode.log; exit 1; }; \
	done
	python3 flow/handoff_reports.py $(FAST_HANDOFF) \
		--level atu_lookup $(HANDOFF_SIGNOFF)/atu_lookup_fast $(FAST_LOOKUP_BUILD)/rules.log \
		--level atu_top $(HANDOFF_SIGNOFF)/atu_top_fast $(FAST_TOP_BUILD)/rules.log
	commit=$$(git rev-parse HEAD); \
		if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit=$$commit-dirty; fi; \
		{ echo "Release 1.2 of the range translation unit, the 1.2 GHz grade (clk 0.833 ns)"; \
		echo "Commit $$commit"; \
		echo "atu_lookup and atu_top are the 1.1 RTL laid out again for 0.833 ns, in the 1.0 footprint and pins."; } \
		> $(FAST_HANDOFF)/RELEASE
	@cat $(FAST_HANDOFF)/RELEASE
	@ls -l $(FAST_HANDOFF)/atu_lookup $(FAST_HANDOFF)/atu_top

FAST_TOP_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(FAST_TOP_BUILD) TOP_SDC=constraints/atu_top_func.sdc \
	LOOKUP_LEF=$(FAST_TOP_BUILD)/atu_lookup.lef LOOKUP_VIEWS=$(FAST_LOOKUP_BUILD) LOOKUP_GDS=$(FAST_LOOKUP_BUILD)/final.gds \
	TOP_TOOL_SCRIPTS=tools/net_layers.tcl

# SLVT SHARE OVER THE UNIT
# Eight partitions and the top. The check must count copies: one copy of the over-limit case
# beside ten RVT cells passes (20%), eight copies fail (35.6%).
.PHONY: fast-vt-share vt-share-bad
fast-vt-share: fast-all
	python3 flow/check_vt_share.py $(FAST_LOOKUP_BUILD)/final.def $(FAST_TOP_BUILD)/final.def
	python3 flow/check_vt_share.py $(FAST_LOOKUP_BUILD)/final.def:8 $(FAST_TOP_BUILD)/final.def

vt-share-bad:
	python3 flow/check_vt_share.py tests/cases/vt_share_over.v tests/cases/vt_share_under.v
	if python3 flow/check_vt_share.py tests/cases/vt_share_over.v:8 tests/cases/vt_share_under.v; \
		then echo "FAIL the SLVT share check passed eight copies over the limit"; exit 1; fi
