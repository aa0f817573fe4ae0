# PROJECT SIGN-OFF CHECKS
OWN_BUILD := $(BUILD)/own
OWN_THREADS ?= 4

# Each level is read from the last stage that it has reached. Until it is routed, its nets carry
# the placement estimate.
OWN_LOOKUP_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/lookup/,final.odb 6_eco.odb 5_route.odb)) \
	$(BUILD)/lookup/placed.odb)
OWN_TOP_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/top/,final.odb final.def eco.odb route.odb cts.odb)) \
	$(BUILD)/top/place.odb)

.PHONY: own-checks own-views flat-timing clock-tree
own-checks: flat-timing clock-tree xcheck

own-checks own-views flat-timing clock-tree xcheck: THREADS = $(OWN_THREADS)

# LEVEL NETLISTS AND PARASITICS
OWN_LOOKUP_VIEWS = $(OWN_BUILD)/lookup/atu_lookup.v $(OWN_BUILD)/lookup/atu_lookup.spef
OWN_TOP_VIEWS = $(OWN_BUILD)/top/atu_top.v $(OWN_BUILD)/top/atu_top.spef

own-views: $(OWN_LOOKUP_VIEWS) $(OWN_TOP_VIEWS)

$(OWN_LOOKUP_VIEWS) &: $(OWN_LOOKUP_DB) flow/signoff/level_views.tcl
	@mkdir -p $(OWN_BUILD)/lookup
	VIEWS_DATABASE=$< VIEWS_NETLIST=$(OWN_BUILD)/lookup/atu_lookup.v VIEWS_SPEF=$(OWN_BUILD)/lookup/atu_lookup.spef \
		$(PNR) flow/signoff/level_views.tcl > $(OWN_BUILD)/lookup/views.log 2>&1 \
		|| { tail -30 $(OWN_BUILD)/lookup/views.log; exit 1; }
	@grep '^views:' $(OWN_BUILD)/lookup/views.log

$(OWN_TOP_VIEWS) &: $(OWN_TOP_DB) flow/signoff/level_views.tcl
	@mkdir -p $(OWN_BUILD)/top
	VIEWS_DATABASE=$< VIEWS_LEF=$(TOP_BUILD)/atu_lookup.lef \
		VIEWS_NETLIST=$(OWN_BUILD)/top/atu_top.v VIEWS_SPEF=$(OWN_BUILD)/top/atu_top.spef \
		$(PNR) flow/signoff/level_views.tcl > $(OWN_BUILD)/top/views.log 2>&1 \
		|| { tail -30 $(OWN_BUILD)/top/views.log; exit 1; }
	@grep '^views:' $(OWN_BUILD)/top/views.log

# FLAT SESSIONS
# One session for each mode and corner. Every session runs, and the target fails if any of
# them fails or ends without its verdict.
FLAT_ENV = FLAT_TOP_NETLIST=$(OWN_BUILD)/top/atu_top.v FLAT_TOP_SPEF=$(OWN_BUILD)/top/atu_top.spef \
	FLAT_LOOKUP_NETLIST=$(OWN_BUILD)/lookup/atu_lookup.v FLAT_LOOKUP_SPEF=$(OWN_BUILD)/lookup/atu_lookup.spef

# $(1) script, $(2) report folder, $(3) mode:corner pairs, $(4) lines to show
define flat_sessions
	@mkdir -p $(2)
	@status=0; for run in $(3); do \
		mode=$${run%:*}; corner=$${run#*:}; log=$(2)/$${mode}_$$corner.log; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/atu_top_$$mode.sdc FLAT_REPORTS=$(2) $(FLAT_ENV) \
			$(PNR) $(1) > $$log 2>&1; \
		grep -E '$(4)' $$log; \
		grep -qE ": pass$$" $$log || { echo "FAIL $$log"; status=1; }; \
	done; exit $$status
endef

flat-timing: $(OWN_LOOKUP_VIEWS) $(OWN_TOP_VIEWS) flow/signoff/flat_design.tcl flow/signoff/flat_timing.tcl
	$(call flat_sessions,flow/signoff/flat_timing.tcl,$(OWN_BUILD)/flat,func:SS func:FF shift:SS shift:FF,^(FAIL|func |shift |unannotated loaded nets|flat_timing))

clock-tree: $(OWN_LOOKUP_VIEWS) $(OWN_TOP_VIEWS) flow/signoff/flat_design.tcl flow/signoff/clock_tree.tcl
	$(call flat_sessions,flow/signoff/clock_tree.tcl,$(OWN_BUILD)/clock,func:SS func:FF,^(FAIL|clock sinks|clock_tree))

# TIMING MODEL AGAINST FLAT TIMING
# The top's view of each corner and the flat routed netlists, under one bare SDC, port group by
# port group. The bad case holds the fast view against the slow flat design, which must fail.
MODEL_DIR := $(OWN_BUILD)/model
MODEL_VIEWS ?= $(BUILD)/top
MODEL_LIBS = $(foreach corner,SS TT FF,$(MODEL_VIEWS)/atu_top_$(corner).lib)
MODEL_ENV = COMPARE_SDC=constraints/atu_top_model_compare.sdc COMPARE_REPORTS=$(MODEL_DIR) $(FLAT_ENV)

.PHONY: model-compare model-compare-bad
model-compare model-compare-bad: THREADS = $(OWN_THREADS)

model-compare: $(OWN_LOOKUP_VIEWS) $(OWN_TOP_VIEWS) $(MODEL_LIBS) flow/signoff/flat_design.tcl \
		flow/signoff/model_compare.tcl flow/signoff/model_compare.py constraints/atu_top_model_compare.sdc
	@mkdir -p $(MODEL_DIR)
	@status=0; for corner in SS TT FF; do for view in flat model; do \
		COMPARE_CORNER=$$corner COMPARE_VIEW=$$view COMPARE_LIB=$(MODEL_VIEWS)/atu_top_$$corner.lib $(MODEL_ENV) \
			$(PNR) flow/signoff/model_compare.tcl > $(MODEL_DIR)/$${view}_$$corner.log 2>&1 \
			|| { echo "FAIL $(MODEL_DIR)/$${view}_$$corner.log"; status=1; }; \
	done; done; exit $$status
	python3 flow/signoff/model_compare.py \
		$(MODEL_DIR)/flat_SS.txt,$(MODEL_DIR)/flat_TT.txt,$(MODEL_DIR)/flat_FF.txt \
		$(MODEL_DIR)/model_SS.txt,$(MODEL_DIR)/model_TT.txt,$(MODEL_DIR)/model_FF.txt | tee $(MODEL_DIR)/compare.txt

model-compare-bad: model-compare
	@mkdir -p $(MODEL_DIR)/bad
	sed 's/^FF /SS /' $(MODEL_DIR)/model_FF.txt > $(MODEL_DIR)/bad/model_FF_as_SS.txt
	if python3 flow/signoff/model_compare.py $(MODEL_DIR)/flat_SS.txt $(MODEL_DIR)/bad/model_FF_as_SS.txt \
		> $(MODEL_DIR)/bad/compare.txt; then echo "FAIL model comparison passed a fast view against slow timing"; exit 1; fi
	grep -E 'FAIL' $(MODEL_DIR)/bad/compare.txt | head -3
