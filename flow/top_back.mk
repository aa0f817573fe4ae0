# TOP LEVEL, CLOCK TREE TO GDS
# Stages read the placed database of top.mk and rerun only when the content of their
# inputs changes. Detailed routing takes 8 threads, the other stages 4. The partition
# is timed by its own views; TOP_LOOKUP_VIEWS= on the command line runs without them.
TOP_LOOKUP_VIEWS ?= $(LOOKUP_BUILD)
TOP_LOOKUP_LIBS = $(if $(TOP_LOOKUP_VIEWS),$(foreach corner,SS FF,$(TOP_LOOKUP_VIEWS)/atu_lookup_$(corner).lib))
TOP_LOOKUP_GDS ?= $(LOOKUP_BUILD)/final.gds

TOP_BACK_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(TOP_BUILD) TOP_SDC=$(TOP_LAYOUT_SDC) \
	LOOKUP_LEF=$(TOP_BUILD)/atu_lookup.lef LOOKUP_VIEWS=$(TOP_LOOKUP_VIEWS) LOOKUP_GDS=$(TOP_LOOKUP_GDS) \
	TOP_TOOL_SCRIPTS="$(TOP_TOOL_SCRIPTS)"
TOP_TOOL_SCRIPTS = tools/net_layers.tcl
TOP_SESSION = flow/top/session.tcl flow/top/fences.tcl $(TOP_TOOL_SCRIPTS) $(TOP_LAYOUT_SDC) $(TOP_LOOKUP_LIBS)

define top_back_stage
	$(TOP_BACK_ENV) $(PNR) $(1) > $(TOP_BUILD)/$(2).log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }
endef

.PHONY: top-cts top-route top-eco top-final top-rules top-rules-bad

# CLOCK TREE
top-cts: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.odb flow/top/cts.tcl $(TOP_SESSION) FORCE
	$(call update_sum,views=$(TOP_LOOKUP_VIEWS))

$(TOP_BUILD)/cts.odb: private THREADS = 4
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sum
	$(call top_back_stage,flow/top/cts.tcl,cts)

# ROUTING
top-route: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/cts.odb flow/top/route.tcl $(TOP_SESSION) FORCE
	$(call update_sum,views=$(TOP_LOOKUP_VIEWS))

$(TOP_BUILD)/route.odb: private THREADS = 8
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sum
	$(call top_back_stage,flow/top/route.tcl,route)

# ECO ON THE ROUTED DATABASE
top-eco: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.odb flow/top/eco.tcl $(TOP_SESSION) FORCE
	$(call update_sum,views=$(TOP_LOOKUP_VIEWS)$(if $(ECO_PARTITION_HOLD_MARGIN_PS), partition_hold_margin=$(ECO_PARTITION_HOLD_MARGIN_PS)))

$(TOP_BUILD)/eco.odb: private THREADS = 8
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sum
	$(if $(ECO_PARTITION_HOLD_MARGIN_PS),ECO_PARTITION_HOLD_MARGIN_PS=$(ECO_PARTITION_HOLD_MARGIN_PS)) $(call top_back_stage,flow/top/eco.tcl,eco)

# FILL, NETLIST, PARASITICS, GDS AND PICTURE
top-final: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.odb flow/top/finish.tcl flow/lookup/merge_gds.py $(TOP_SESSION) \
		$(wildcard $(TOP_LOOKUP_GDS)) FORCE
	$(call update_sum,views=$(TOP_LOOKUP_VIEWS))

$(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb: private THREADS = 4
$(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb &: $(TOP_BUILD)/final.sum
	$(call top_back_stage,flow/top/finish.tcl,final)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LOOKUP_LEF=$(TOP_BUILD)/atu_lookup.lef \
		PICTURE_DEF=$< PICTURE_PNG=$@ openroad -no_init -no_splash -exit flow/top/picture.tcl \
		> $(TOP_BUILD)/final_picture.log 2>&1 || { tail -30 $(TOP_BUILD)/final_picture.log; exit 1; }

# TIMING VIEWS
# One session for each corner, so that no view takes another corner's delays.
.PHONY: top-views
TOP_VIEWS = $(foreach corner,SS TT FF,$(TOP_BUILD)/atu_top_$(corner).lib)
top-views: $(TOP_VIEWS)

$(TOP_BUILD)/atu_top_%.lib: private THREADS = 4
$(TOP_BUILD)/atu_top_%.lib: $(TOP_BUILD)/final.odb flow/top/timing_model.tcl $(TOP_SESSION)
	$(TOP_BACK_ENV) TOP_CORNER=$* $(PNR) flow/top/timing_model.tcl > $(TOP_BUILD)/timing_model_$*.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/timing_model_$*.log; exit 1; }

# MANUFACTURABILITY RULES
top-rules: $(TOP_BUILD)/rules.log

$(TOP_BUILD)/rules.log: private THREADS = 4
$(TOP_BUILD)/rules.log: $(TOP_BUILD)/final.odb flow/check_rules.tcl
	RULES_LEVEL=top RULES_DATABASE=$(TOP_BUILD)/final.odb $(PNR) flow/check_rules.tcl > $@.new 2>&1; \
		status=$$?; grep -E '^(VIOLATION|rule|PASS|FAIL)' $@.new; \
		if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# The check must refuse a copy of the final top with an M4 wire on a partition clock net and a
# cell against a synchronizer flop, and count a violation of each of the two rules.
top-rules-bad: private THREADS = 4
top-rules-bad: $(TOP_BUILD)/final.odb flow/check_rules.tcl tests/cases/rules_bad_top.tcl
	RULES_SOURCE=$(TOP_BUILD)/final.odb RULES_DATABASE=$(TOP_BUILD)/rules_bad.odb \
		$(PNR) tests/cases/rules_bad_top.tcl > $(TOP_BUILD)/rules_bad_make.log 2>&1 \
		|| { tail -5 $(TOP_BUILD)/rules_bad_make.log; exit 1; }
	if RULES_LEVEL=top RULES_DATABASE=$(TOP_BUILD)/rules_bad.odb $(PNR) flow/check_rules.tcl \
		> $(TOP_BUILD)/rules_bad.log 2>&1; then echo "FAIL rules check passed a bad database"; exit 1; fi
	rm -f $(TOP_BUILD)/rules_bad.odb
	grep -E '^(VIOLATION|rule|FAIL)' $(TOP_BUILD)/rules_bad.log
	grep -q '^rule trunk_layers: [1-9]' $(TOP_BUILD)/rules_bad.log
	grep -q '^rule padding: [1-9]' $(TOP_BUILD)/rules_bad.log
