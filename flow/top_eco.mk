# RELEASE 1.1: FUNCTIONAL ECO ON THE ROUTED 1.0 TOP
# The 1.0 RTL, scripts and databases stay as they are. The patches in eco/ go onto a copy of
# rtl/ and tb/, the copy is synthesized for the equivalence proof, and the change is made by
# a scripted stage on build/top/final.odb, followed by the 1.0 finishing.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_TOP := $(ECO_BUILD)/top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-src eco-synth eco-layout eco-final eco-views

# PATCHED COPY
eco-src: $(ECO_SRC)/applied

# Makes that carry a build's settings reach this stamp too, and must not change it.
$(ECO_SRC)/inputs.sum: private override STAGE_NOTE =
$(ECO_SRC)/inputs.sum: $(shell find rtl tb model -type f | sort) $(ECO_PATCHES) FORCE
	$(call update_sum,)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sum flow/copy_patched.sh
	flow/copy_patched.sh $< . $(ECO_SRC) $(ECO_PATCHES)

$(ECO_RTL): $(ECO_SRC)/applied ;

# PROTOCOL MODELS OF 1.1
# Outside CI, as for 1.0. The patched crossing model also checks the age of the status
# bundle at each capture, and shows the 1.0 offer failing it.
.PHONY: eco-model
eco-model: $(ECO_SRC)/applied
	bash $(ECO_SRC)/model/run_models.sh

# SYNTHESIS OF THE PATCHED COPY
# The reference for the equivalence of the ECO netlist; the layout keeps the 1.0 cells.
eco-synth: $(ECO_SYNTH)/netlist.v

$(ECO_SYNTH)/inputs.sum: $(ECO_RTL) $(TOP_LAYOUT_SDC) tools/synth.tcl FORCE
	$(call update_sum,vt=$(TOP_VT) blackbox=atu_lookup)

$(ECO_SYNTH)/netlist.v: $(ECO_SYNTH)/inputs.sum
	SYNTH_TOP=atu_top SYNTH_OUT=$(ECO_SYNTH) SYNTH_SDC=$(TOP_LAYOUT_SDC) \
	SYNTH_SOURCES="$(ECO_RTL)" SYNTH_BLACKBOX=atu_lookup SYNTH_MACROS="" \
	SYNTH_VT="$(TOP_VT)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	python3 flow/check_vt_share.py $@

# ECO STAGE ON THE ROUTED TOP
# The GDS merge resolves a relative LEF path from the DEF's folder, and otherwise finds only
# the LEF files that lie beside the DEF. The partition's LEF lies in the 1.0 folder, so it is
# given by its full path, or the mirrored partitions land one partition height too low.
ECO_BACK_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(ECO_TOP) TOP_SDC=$(TOP_LAYOUT_SDC) \
	LOOKUP_LEF=$(abspath $(TOP_BUILD)/atu_lookup.lef) LOOKUP_VIEWS=$(TOP_LOOKUP_VIEWS) LOOKUP_GDS=$(TOP_LOOKUP_GDS) \
	TOP_TOOL_SCRIPTS="$(TOP_TOOL_SCRIPTS)" ECO_START=$(TOP_BUILD)/final.odb ECO_START_SPEF=$(TOP_BUILD)/final.spef

define eco_stage
	@mkdir -p $(ECO_TOP)
	$(ECO_BACK_ENV) $(PNR) $(1) > $(ECO_TOP)/$(2).log 2>&1 \
		|| { tail -30 $(ECO_TOP)/$(2).log; exit 1; }
endef

eco-layout: $(ECO_TOP)/eco.odb

$(ECO_TOP)/eco.sum: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef flow/top/eco_c6.tcl flow/supply_vias.tcl \
		$(TOP_SESSION) FORCE
	$(call update_sum,views=$(TOP_LOOKUP_VIEWS))

$(ECO_TOP)/eco.odb: private THREADS = 8
$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.sum
	$(call eco_stage,flow/top/eco_c6.tcl,eco)

# FILL, NETLIST, PARASITICS, GDS AND PICTURE, as in 1.0
eco-final: $(ECO_TOP)/final.gds $(ECO_TOP)/final.png

$(ECO_TOP)/final.sum: $(ECO_TOP)/eco.odb flow/top/finish.tcl flow/lookup/merge_gds.py $(TOP_SESSION) \
		$(wildcard $(TOP_LOOKUP_GDS)) FORCE
	$(call update_sum,views=$(TOP_LOOKUP_VIEWS) lef=$(abspath $(TOP_BUILD)/atu_lookup.lef))

$(ECO_TOP)/final.gds $(ECO_TOP)/final.def $(ECO_TOP)/final.odb: private THREADS = 4
$(ECO_TOP)/final.gds $(ECO_TOP)/final.def $(ECO_TOP)/final.odb &: $(ECO_TOP)/final.sum
	$(call eco_stage,flow/top/finish.tcl,final)

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LOOKUP_LEF=$(TOP_BUILD)/atu_lookup.lef \
		PICTURE_DEF=$< PICTURE_PNG=$@ openroad -no_init -no_splash -exit flow/top/picture.tcl \
		> $(ECO_TOP)/final_picture.log 2>&1 || { tail -30 $(ECO_TOP)/final_picture.log; exit 1; }

# TIMING VIEWS OF THE 1.1 TOP
ECO_VIEWS = $(foreach corner,SS TT FF,$(ECO_TOP)/atu_top_$(corner).lib)
eco-views: $(ECO_VIEWS)

$(ECO_TOP)/atu_top_%.lib: private THREADS = 4
$(ECO_TOP)/atu_top_%.lib: $(ECO_TOP)/final.odb flow/top/timing_model.tcl $(TOP_SESSION)
	$(ECO_BACK_ENV) TOP_CORNER=$* $(PNR) flow/top/timing_model.tcl > $(ECO_TOP)/timing_model_$*.log 2>&1 \
		|| { tail -30 $(ECO_TOP)/timing_model_$*.log; exit 1; }

# PROJECT CHECKS OF THE 1.1 TOP
# The 1.0 checks, run through their make variables on the ECO's final database and patched
# netlist. The partition is unchanged, so only its views are written here, from its final database.
ECO_OWN := $(ECO_BUILD)/own
ECO_SCAN := $(ECO_BUILD)/scan
ECO_OWN_VARS = THREADS=$(OWN_THREADS) OWN_BUILD=$(ECO_OWN) \
	OWN_LOOKUP_DB=$(LOOKUP_BUILD)/final.odb OWN_TOP_DB=$(ECO_TOP)/final.odb

.PHONY: eco-checks eco-benches eco-flat-timing eco-clock-tree eco-xcheck eco-scan eco-rules eco-top-check \
	eco-model-compare
eco-checks: eco-flat-timing eco-clock-tree eco-xcheck eco-scan eco-rules eco-top-check

# These simulations take their benches from tb/, not from the patched copy, so a patch that
# touches them must stop the ECO checks until the checks read the copy.
ECO_CHECK_BENCHES = $(sort $(shell find tb/xcheck tb/scan tb/macros -type f))

eco-benches: eco-src
	@status=0; for file in $(ECO_CHECK_BENCHES); do \
		cmp -s $$file $(ECO_SRC)/$$file || { echo "FAIL $$file is patched, the ECO checks would run the 1.0 file"; status=1; }; \
	done; exit $$status

# FLAT TIMING AND CLOCK TREE
eco-flat-timing eco-clock-tree: eco-final
	$(MAKE) $(patsubst eco-%,%,$@) $(ECO_OWN_VARS)

# FOUR-STATE RESET SIMULATION
# Only the simulation takes the patched synthesized netlist. TOP_NETLIST stays, because the
# 1.0 top layout that the ECO starts from is built from it.
eco-xcheck: eco-final eco-synth eco-benches
	$(MAKE) xcheck-top-synth xcheck-top-layout $(ECO_OWN_VARS) XCHECK_TOP_NETLIST=$(ECO_SYNTH)/netlist.v

# SCAN SHIFT
eco-scan: eco-final eco-benches
	$(MAKE) scan-top THREADS=$(OWN_THREADS) SCAN_BUILD=$(ECO_SCAN) SCAN_LOOKUP_DB=$(LOOKUP_BUILD)/final.odb \
		SCAN_TOP_DB=$(ECO_TOP)/final.odb

# MANUFACTURABILITY RULES
eco-rules: $(ECO_TOP)/rules.log

$(ECO_TOP)/rules.log: private THREADS = 4
$(ECO_TOP)/rules.log: $(ECO_TOP)/final.odb flow/check_rules.tcl
	RULES_LEVEL=top RULES_DATABASE=$(ECO_TOP)/final.odb $(PNR) flow/check_rules.tcl > $@.new 2>&1; \
		status=$$?; grep -E '^(VIOLATION|rule|PASS|FAIL)' $@.new; \
		if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# FLOORPLAN AND KEEP-OUT GAPS
# The ECO has no placed database of its own, so the checks read its final one. The gap check
# takes the routing guides stored in that database, which are those of the 1.0 route with the
# ECO's incremental route in place for the nets that it touched. Without guides the gap check
# passes on pin counts alone, so the target fails unless both gaps show a global route.
ECO_CHECK := $(ECO_OWN)/check

$(ECO_CHECK)/route.guide: $(ECO_TOP)/final.odb
	@mkdir -p $(ECO_CHECK)
	printf 'read_db %s\nwrite_guides %s\n' $< $@ > $(ECO_CHECK)/guides.tcl
	$(PNR) $(ECO_CHECK)/guides.tcl > $(ECO_CHECK)/guides.log 2>&1 || { tail -20 $(ECO_CHECK)/guides.log; rm -f $@; exit 1; }

eco-top-check: eco-final $(ECO_CHECK)/route.guide
	$(MAKE) top-check THREADS=$(OWN_THREADS) TOP_CHECK_DB=$(ECO_TOP)/final.odb TOP_CHECK_GUIDES=$(ECO_CHECK)/route.guide \
		TOP_CHECK_LOGS=$(ECO_CHECK)
	@routes=$$(grep -c '^[a-z]* gap, global route:' $(ECO_CHECK)/check_gaps.log); \
		if [ "$$routes" -ne 2 ]; then echo "FAIL gap check found a global route in $$routes of 2 gaps"; exit 1; fi

# TIMING VIEWS AGAINST FLAT TIMING
eco-model-compare: eco-final eco-views
	$(MAKE) model-compare $(ECO_OWN_VARS) MODEL_VIEWS=$(ECO_TOP)

# C6 TEST ON BOTH RELEASES
# The patched bench's reset run in the simulator, with the crossing's two-edge assertion
# (eco/c6_check.patch): it must pass on the patched RTL, and must fail on the 1.0 RTL with
# only the assertion added. The bad case runs in CI.
ECO_C6_BUILD := $(ECO_BUILD)/c6
ECO_C6_SIM = $(C6_SIM) +incdir+$(ECO_SRC)/tb $(SCAN_MODELS)
ECO_C6_RTL_10 = $(patsubst rtl/%,$(ECO_C6_BUILD)/rtl/%,$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv))))

# The cell models are named in a file read after this one, so the prerequisites are expanded
# a second time, once every file is read.
.PHONY: eco-c6 eco-c6-bad
.SECONDEXPANSION:
eco-c6: eco-src $$(SCAN_CELLS)
	@mkdir -p $(ECO_C6_BUILD)
	$(ECO_C6_SIM) $(ECO_RTL) $(ECO_SRC)/tb/atu_top_tb.sv +test=reset_core +seed=1 \
		> $(ECO_C6_BUILD)/reset_core_1.1.log 2>&1; status=$$?; \
		grep -E '^BENCH' $(ECO_C6_BUILD)/reset_core_1.1.log | tail -2; \
		[ $$status -eq 0 ] && tail -1 $(ECO_C6_BUILD)/reset_core_1.1.log | grep -q '^BENCH PASS'

eco-c6-bad: eco-src $$(SCAN_CELLS)
	rm -rf $(ECO_C6_BUILD)/rtl
	@mkdir -p $(ECO_C6_BUILD)
	cp -r rtl $(ECO_C6_BUILD)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_C6_BUILD) < eco/c6_check.patch
	$(ECO_C6_SIM) $(ECO_C6_RTL_10) $(ECO_SRC)/tb/atu_top_tb.sv +test=reset_core +seed=1 \
		> $(ECO_C6_BUILD)/reset_core_1.0.log 2>&1; status=$$?; \
		grep -m2 -E 'held_settled|^BENCH FAIL' $(ECO_C6_BUILD)/reset_core_1.0.log; \
		if [ $$status -eq 0 ]; then echo "FAIL the 1.1 checks passed the 1.0 RTL"; exit 1; fi; \
		grep -q 'held_settled' $(ECO_C6_BUILD)/reset_core_1.0.log \
			|| { echo "FAIL the 1.0 RTL failed, but not on the two-edge assertion"; exit 1; }
