# RELEASE 1.4: ECO ON THE ROUTED DERIVATIVE TOP
# The 1.3 derivative's RTL, scripts and databases stay as they are. The patches in eco/deep/ go
# onto a copy of the 1.1 copy (build/eco/src), the copy is synthesized at depth 1,023 for the
# cone copy and the equivalence proof, and the change is made by a scripted stage on
# build/top_deep/final.odb, followed by the top's finishing.
DEEP_ECO_BUILD := $(BUILD)/eco_deep
DEEP_ECO_SRC := $(DEEP_ECO_BUILD)/src
DEEP_ECO_SYNTH := $(BUILD)/synth/atu_top_deep_eco
DEEP_ECO_TOP := $(BUILD)/top_deep_eco
DEEP_ECO_PATCHES := $(sort $(wildcard eco/deep/*.patch))
DEEP_ECO_RTL = $(patsubst $(ECO_SRC)/%,$(DEEP_ECO_SRC)/%,$(ECO_RTL))
DEEP_ECO_SDC := constraints/atu_top_deep_eco.sdc

.PHONY: deep-eco-src deep-eco-synth deep-eco-layout deep-eco-final deep-eco-views

# PATCHED COPY
deep-eco-src: $(DEEP_ECO_SRC)/applied

# Makes that carry a build's settings reach this stamp too, and must not change it.
$(DEEP_ECO_SRC)/inputs.sum: private override STAGE_NOTE =
$(DEEP_ECO_SRC)/inputs.sum: $(ECO_SRC)/applied $(DEEP_ECO_PATCHES) FORCE
	$(call update_sum,)

$(DEEP_ECO_SRC)/applied: $(DEEP_ECO_SRC)/inputs.sum flow/copy_patched.sh
	flow/copy_patched.sh $< $(ECO_SRC) $(DEEP_ECO_SRC) $(DEEP_ECO_PATCHES)

$(DEEP_ECO_RTL): $(DEEP_ECO_SRC)/applied ;

# SYNTHESIS OF THE PATCHED COPY
# At depth 1,023 with the derivative's settings, into a folder of its own. The cone of each
# changed register is copied from this netlist, which is also sign-off's files.synth.
deep-eco-synth: eco-src
	$(MAKE) deep-eco-src
	$(DEEP_ENV) $(MAKE) top-synth $(DEEP_TOP_VARS) TOP_SYNTH=$(DEEP_ECO_SYNTH) TOP_RTL="$(DEEP_ECO_RTL)"

# ECO STAGE ON THE ROUTED DERIVATIVE TOP
# As for 1.1, the partition's LEF is given by its full path for the GDS merge.
DEEP_ECO_ENV = $(DEEP_ENV) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(DEEP_ECO_TOP) \
	TOP_SDC=$(TOP_LAYOUT_SDC) LOOKUP_LEF=$(abspath $(DEEP_TOP_BUILD)/atu_lookup.lef) \
	LOOKUP_VIEWS=$(DEEP_LOOKUP_BUILD) LOOKUP_GDS=$(DEEP_LOOKUP_BUILD)/final.gds TOP_TOOL_SCRIPTS="$(TOP_TOOL_SCRIPTS)" \
	ECO_START=$(DEEP_TOP_BUILD)/final.odb ECO_START_SPEF=$(DEEP_TOP_BUILD)/final.spef \
	ECO_NETLIST=$(DEEP_ECO_SYNTH)/netlist.v ECO_SLEW_SDC=$(DEEP_ECO_SDC)
DEEP_ECO_SESSION = flow/top/session.tcl flow/top/fences.tcl $(TOP_TOOL_SCRIPTS) $(TOP_LAYOUT_SDC) \
	$(DEEP_LOOKUP_BUILD)/atu_lookup_SS.lib $(DEEP_LOOKUP_BUILD)/atu_lookup_FF.lib

define deep_eco_stage
	@mkdir -p $(DEEP_ECO_TOP)
	$(DEEP_ECO_ENV) $(PNR) $(1) > $(DEEP_ECO_TOP)/$(2).log 2>&1 \
		|| { tail -30 $(DEEP_ECO_TOP)/$(2).log; exit 1; }
endef

# The derivative's databases and the patched netlist come from makes of their own, since the
# stamps below name files that must exist when make starts.
deep-eco-layout: deep-eco-synth
	$(MAKE) deep-all
	$(MAKE) $(DEEP_ECO_TOP)/eco.odb

$(DEEP_ECO_TOP)/eco.sum: $(DEEP_TOP_BUILD)/final.odb $(DEEP_TOP_BUILD)/final.spef $(DEEP_ECO_SYNTH)/netlist.v \
		flow/top/eco_deep.tcl flow/top/eco_procs.tcl flow/eco_cone.py flow/supply_vias.tcl $(DEEP_ECO_SDC) $(DEEP_ECO_SESSION) FORCE
	$(call update_sum,$(strip $(DEEP_ENV)))

# The checks reach these stamps from makes that carry the derivative's STAGE_NOTE, which must
# not change them. The stages below keep their own, or their stamps would change instead.
$(DEEP_ECO_TOP)/eco.sum $(DEEP_ECO_TOP)/final.sum: private override STAGE_NOTE =

$(DEEP_ECO_TOP)/eco.odb: private THREADS = 8
$(DEEP_ECO_TOP)/eco.odb: $(DEEP_ECO_TOP)/eco.sum
	$(call deep_eco_stage,flow/top/eco_deep.tcl,eco)

# FILL, NETLIST, PARASITICS, GDS AND PICTURE, as for the 1.3 top
deep-eco-final: deep-eco-layout
	$(MAKE) $(DEEP_ECO_TOP)/final.gds $(DEEP_ECO_TOP)/final.png

$(DEEP_ECO_TOP)/final.sum: $(DEEP_ECO_TOP)/eco.odb flow/top/finish.tcl flow/lookup/merge_gds.py $(DEEP_ECO_SESSION) \
		$(DEEP_LOOKUP_BUILD)/final.gds FORCE
	$(call update_sum,$(strip $(DEEP_ENV)))

$(DEEP_ECO_TOP)/final.gds $(DEEP_ECO_TOP)/final.def $(DEEP_ECO_TOP)/final.odb: private THREADS = 4
$(DEEP_ECO_TOP)/final.gds $(DEEP_ECO_TOP)/final.def $(DEEP_ECO_TOP)/final.odb &: $(DEEP_ECO_TOP)/final.sum
	$(call deep_eco_stage,flow/top/finish.tcl,final)

$(DEEP_ECO_TOP)/final.png: $(DEEP_ECO_TOP)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LOOKUP_LEF=$(DEEP_TOP_BUILD)/atu_lookup.lef \
		PICTURE_DEF=$< PICTURE_PNG=$@ openroad -no_init -no_splash -exit flow/top/picture.tcl \
		> $(DEEP_ECO_TOP)/final_picture.log 2>&1 || { tail -30 $(DEEP_ECO_TOP)/final_picture.log; exit 1; }

# TIMING VIEWS, one session for each corner
DEEP_ECO_VIEWS = $(foreach corner,SS TT FF,$(DEEP_ECO_TOP)/atu_top_$(corner).lib)
deep-eco-views: deep-eco-final
	$(MAKE) $(DEEP_ECO_VIEWS)

$(DEEP_ECO_TOP)/atu_top_%.lib: private THREADS = 4
$(DEEP_ECO_TOP)/atu_top_%.lib: $(DEEP_ECO_TOP)/final.odb flow/top/timing_model.tcl $(DEEP_ECO_SESSION)
	$(DEEP_ECO_ENV) TOP_CORNER=$* $(PNR) flow/top/timing_model.tcl > $(DEEP_ECO_TOP)/timing_model_$*.log 2>&1 \
		|| { tail -30 $(DEEP_ECO_TOP)/timing_model_$*.log; exit 1; }

# PROJECT CHECKS OF THE 1.4 TOP
# The 1.3 checks through their make variables, on the ECO's final database, with the partition's
# final database and the patched synthesized netlist.
DEEP_ECO_OWN_VARS = THREADS=$(OWN_THREADS) OWN_BUILD=$(DEEP_ECO_BUILD)/own \
	OWN_LOOKUP_DB=$(DEEP_LOOKUP_BUILD)/final.odb OWN_TOP_DB=$(DEEP_ECO_TOP)/final.odb
DEEP_ECO_TOP_VARS = $(DEEP_TOP_VARS)

.PHONY: deep-eco-checks deep-eco-own deep-eco-xcheck deep-eco-scan deep-eco-rules deep-eco-floorplan \
	deep-eco-vt-share deep-eco-model-compare deep-eco-ir-share
deep-eco-checks: deep-eco-own deep-eco-xcheck deep-eco-scan deep-eco-rules deep-eco-floorplan deep-eco-vt-share \
	deep-eco-model-compare
	$(MAKE) deep-eco-ports

# Flat timing in both modes, insertion and skew across the hierarchy
deep-eco-own: deep-eco-final
	$(DEEP_ENV) CLOCK_SRAMS=$(DEEP_SRAMS) $(MAKE) flat-timing clock-tree $(DEEP_ECO_TOP_VARS) $(DEEP_ECO_OWN_VARS)

# Four-state reset of the patched synthesized netlist and of the routed netlists
deep-eco-xcheck: deep-eco-final
	$(DEEP_ENV) $(MAKE) xcheck $(DEEP_ECO_TOP_VARS) $(DEEP_ECO_OWN_VARS) XCHECK_DEFINES=+define+$(DEEP_DEFINES) \
		XCHECK_TOP_NETLIST=$(DEEP_ECO_SYNTH)/netlist.v

# Scan shift through every chain of the routed netlists
deep-eco-scan: deep-eco-final
	$(MAKE) scan $(DEEP_ECO_TOP_VARS) THREADS=$(OWN_THREADS) SCAN_BUILD=$(DEEP_ECO_BUILD)/scan \
		SCAN_LOOKUP_DB=$(DEEP_LOOKUP_BUILD)/final.odb SCAN_TOP_DB=$(DEEP_ECO_TOP)/final.odb

# MANUFACTURABILITY RULES
deep-eco-rules: $(DEEP_ECO_TOP)/rules.log

$(DEEP_ECO_TOP)/rules.log: private THREADS = 4
$(DEEP_ECO_TOP)/rules.log: $(DEEP_ECO_TOP)/final.odb flow/check_rules.tcl
	RULES_LEVEL=top RULES_DATABASE=$(DEEP_ECO_TOP)/final.odb $(PNR) flow/check_rules.tcl > $@.new 2>&1; \
		status=$$?; grep -E '^(VIOLATION|rule|PASS|FAIL)' $@.new; \
		if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# FLOORPLAN AND KEEP-OUT GAPS
# As for 1.1, on the final database with the routing guides that it holds, which are those of
# the 1.3 route with the ECO's incremental route in place for the nets it touched. The target
# fails unless both gaps show a global route.
DEEP_ECO_CHECK := $(DEEP_ECO_BUILD)/own/check

$(DEEP_ECO_CHECK)/route.guide: $(DEEP_ECO_TOP)/final.odb
	@mkdir -p $(DEEP_ECO_CHECK)
	printf 'read_db %s\nwrite_guides %s\n' $< $@ > $(DEEP_ECO_CHECK)/guides.tcl
	$(PNR) $(DEEP_ECO_CHECK)/guides.tcl > $(DEEP_ECO_CHECK)/guides.log 2>&1 \
		|| { tail -20 $(DEEP_ECO_CHECK)/guides.log; rm -f $@; exit 1; }

deep-eco-floorplan: deep-eco-final
	$(MAKE) $(DEEP_ECO_CHECK)/route.guide
	$(MAKE) top-check $(DEEP_ECO_TOP_VARS) THREADS=$(OWN_THREADS) TOP_CHECK_DB=$(DEEP_ECO_TOP)/final.odb \
		TOP_CHECK_GUIDES=$(DEEP_ECO_CHECK)/route.guide TOP_CHECK_LOGS=$(DEEP_ECO_CHECK)
	@routes=$$(grep -c '^[a-z]* gap, global route:' $(DEEP_ECO_CHECK)/check_gaps.log); \
		if [ "$$routes" -ne 2 ]; then echo "FAIL gap check found a global route in $$routes of 2 gaps"; exit 1; fi

# SLVT share of the top, then over the unit: eight partitions and the top
deep-eco-vt-share: deep-eco-final
	python3 flow/check_vt_share.py $(DEEP_ECO_TOP)/final.def
	python3 flow/check_vt_share.py $(DEEP_LOOKUP_BUILD)/final.def:8 $(DEEP_ECO_TOP)/final.def

# The top's Liberty of each corner against flat timing of both routed levels
deep-eco-model-compare: deep-eco-views
	$(DEEP_ENV) $(MAKE) model-compare $(DEEP_ECO_TOP_VARS) $(DEEP_ECO_OWN_VARS) MODEL_DIR=$(DEEP_ECO_BUILD)/own/model \
		MODEL_VIEWS=$(DEEP_ECO_TOP)

# IR shares of the ECO top and the derivative's partition
deep-eco-ir-share:
	python3 flow/ir_share.py $(IR_SHARE_REPORTS)/atu_top_deep_eco/report.json $(IR_SHARE_REPORTS)/atu_lookup_deep/report.json

# HAND-OFF VIEWS OF RELEASE 1.4
# The derivative's partition as in 1.3 and the ECO top, in a folder of their own. The sign-off
# reports of both levels must exist, since their DRC and LVS go into the folder. The top's SDC of
# each mode also carries the maximum transition of the ECO top.
DEEP_ECO_HANDOFF := $(BUILD)/handoff_deep_eco

.PHONY: deep-eco-handoff
deep-eco-handoff: deep-eco-final deep-eco-views deep-eco-rules deep-eco-model-compare
	$(MAKE) deep-rules
	rm -rf $(DEEP_ECO_HANDOFF)
	@mkdir -p $(DEEP_ECO_HANDOFF)/atu_lookup $(DEEP_ECO_HANDOFF)/atu_top
	cp $(DEEP_LOOKUP_BUILD)/final.gds $(DEEP_ECO_HANDOFF)/atu_lookup/atu_lookup.gds
	cp $(DEEP_LOOKUP_BUILD)/atu_lookup.lef $(DEEP_LOOKUP_BUILD)/atu_lookup_SS.lib $(DEEP_LOOKUP_BUILD)/atu_lookup_TT.lib \
		$(DEEP_LOOKUP_BUILD)/atu_lookup_FF.lib $(DEEP_ECO_HANDOFF)/atu_lookup/
	cp $(DEEP_LOOKUP_BUILD)/final.v $(DEEP_ECO_HANDOFF)/atu_lookup/atu_lookup.v
	cp $(DEEP_LOOKUP_BUILD)/final.spef $(DEEP_ECO_HANDOFF)/atu_lookup/atu_lookup.spef
	cp $(DEEP_ECO_TOP)/final.gds $(DEEP_ECO_HANDOFF)/atu_top/atu_top.gds
	cp $(DEEP_ECO_VIEWS) $(DEEP_ECO_HANDOFF)/atu_top/
	cp $(DEEP_ECO_TOP)/final.v $(DEEP_ECO_HANDOFF)/atu_top/atu_top.v
	cp $(DEEP_ECO_TOP)/final.spef $(DEEP_ECO_HANDOFF)/atu_top/atu_top.spef
	LOOKUP_DB=$(DEEP_ECO_TOP)/final.odb LOOKUP_LEF=$(DEEP_ECO_HANDOFF)/atu_top/atu_top.lef $(PNR) flow/top/abstract.tcl \
		> $(DEEP_ECO_HANDOFF)/atu_top/abstract.log 2>&1 || { tail -20 $(DEEP_ECO_HANDOFF)/atu_top/abstract.log; exit 1; }
	for mode in func shift; do \
		$(DEEP_ENV) HANDOFF_LEVEL=lookup HANDOFF_SDC=constraints/atu_lookup_$$mode.sdc \
			HANDOFF_OUT=$(DEEP_ECO_HANDOFF)/atu_lookup/atu_lookup_$$mode.sdc LOOKUP_BUILD=$(DEEP_LOOKUP_BUILD) \
			LOOKUP_SDC=constraints/atu_lookup_func.sdc LOOKUP_NET_LAYERS=tools/net_layers.tcl \
			$(PNR) flow/handoff_sdc.tcl > $(DEEP_ECO_HANDOFF)/atu_lookup/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(DEEP_ECO_HANDOFF)/atu_lookup/sdc_$$mode.log; exit 1; }; \
		$(DEEP_ECO_ENV) HANDOFF_LEVEL=top HANDOFF_SDC=constraints/atu_top_$$mode.sdc \
			HANDOFF_OUT=$(DEEP_ECO_HANDOFF)/atu_top/atu_top_$$mode.sdc \
			$(PNR) flow/handoff_sdc.tcl > $(DEEP_ECO_HANDOFF)/atu_top/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(DEEP_ECO_HANDOFF)/atu_top/sdc_$$mode.log; exit 1; }; \
		{ echo; echo "# From $(notdir $(DEEP_ECO_SDC))"; cat $(DEEP_ECO_SDC); } >> $(DEEP_ECO_HANDOFF)/atu_top/atu_top_$$mode.sdc; \
	done
	python3 flow/handoff_reports.py $(DEEP_ECO_HANDOFF) \
		--level atu_lookup $(HANDOFF_SIGNOFF)/atu_lookup_deep $(DEEP_LOOKUP_BUILD)/rules.log \
		--level atu_top $(HANDOFF_SIGNOFF)/atu_top_deep_eco $(DEEP_ECO_TOP)/rules.log
	commit=$$(git rev-parse HEAD); \
		if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit=$$commit-dirty; fi; \
		{ echo "Release 1.4 of the range translation unit, the 1,023-segment table at 1.0 GHz"; \
		echo "Commit $$commit"; \
		echo "atu_top is the 1.3 derivative top changed by the ECO of eco/deep/ (ID shows the depth, repeaters on the long output wires)."; \
		echo "atu_lookup is the 1.3 derivative partition, unchanged."; } > $(DEEP_ECO_HANDOFF)/RELEASE
	@cat $(DEEP_ECO_HANDOFF)/RELEASE
	@ls -l $(DEEP_ECO_HANDOFF)/atu_lookup $(DEEP_ECO_HANDOFF)/atu_top

# ID TEST ON BOTH RELEASES
# The patched bench's APB reset run at depth 1,023, which reads ID after reset and in the first
# access after each reset: it must pass on the 1.4 copy, and must fail on the ID checks with the
# 1.3 RTL. The bad case runs in CI.
DEEP_ECO_ID_BUILD := $(DEEP_ECO_BUILD)/id
DEEP_ECO_ID_SIM = $(C6_SIM) +incdir+$(DEEP_ECO_SRC)/tb $(SCAN_MODELS)
DEEP_ECO_ID_RUN = $(DEEP_ECO_SRC)/tb/atu_top_tb.sv +define+$(DEEP_DEFINES) +test=reset_apb +seed=1

.PHONY: deep-eco-id deep-eco-id-bad
deep-eco-id: deep-eco-src-all $$(SCAN_CELLS)
	@mkdir -p $(DEEP_ECO_ID_BUILD)
	$(DEEP_ECO_ID_SIM) $(DEEP_ECO_RTL) $(DEEP_ECO_ID_RUN) > $(DEEP_ECO_ID_BUILD)/reset_apb_1.4.log 2>&1; status=$$?; \
		grep -E '^BENCH' $(DEEP_ECO_ID_BUILD)/reset_apb_1.4.log | tail -2; \
		[ $$status -eq 0 ] && tail -1 $(DEEP_ECO_ID_BUILD)/reset_apb_1.4.log | grep -q '^BENCH PASS'

deep-eco-id-bad: deep-eco-src-all $$(SCAN_CELLS)
	@mkdir -p $(DEEP_ECO_ID_BUILD)
	$(DEEP_ECO_ID_SIM) $(ECO_RTL) $(DEEP_ECO_ID_RUN) > $(DEEP_ECO_ID_BUILD)/reset_apb_1.3.log 2>&1; status=$$?; \
		grep -m2 -E '^BENCH FAIL' $(DEEP_ECO_ID_BUILD)/reset_apb_1.3.log; \
		if [ $$status -eq 0 ]; then echo "FAIL the 1.4 bench passed the 1.3 RTL"; exit 1; fi; \
		if grep '^BENCH FAIL' $(DEEP_ECO_ID_BUILD)/reset_apb_1.3.log | grep -v -e '^BENCH FAIL ID ' -e 'checks failed, first: ID '; \
			then echo "FAIL the 1.3 RTL failed other checks than ID"; exit 1; fi; \
		grep -q '^BENCH FAIL ID ' $(DEEP_ECO_ID_BUILD)/reset_apb_1.3.log \
			|| { echo "FAIL the 1.3 RTL failed, but not on an ID check"; exit 1; }

.PHONY: deep-eco-src-all
deep-eco-src-all: eco-src
	$(MAKE) deep-eco-src

# BUFFERED OUTPUTS BEFORE AND AFTER
# Slew, setup and hold at each output port that the ECO buffered, on the 1.3 top and the ECO
# top, in both modes, for the run record. It reads the final databases as they stand, so it runs
# after deep-eco-final (as in deep-eco-checks).
DEEP_ECO_PORTS := $(DEEP_ECO_BUILD)/ports

.PHONY: deep-eco-ports
deep-eco-ports:
	@mkdir -p $(DEEP_ECO_PORTS)
	ports="$$(awk '{print $$1}' $(DEEP_ECO_TOP)/eco_ports_before.txt)"; \
	for mode in func shift; do \
		for level in 1.3:$(DEEP_TOP_BUILD) 1.4:$(DEEP_ECO_TOP); do \
			release=$${level%%:*}; folder=$${level#*:}; \
			$(DEEP_ECO_ENV) THREADS=4 TOP_SDC=constraints/atu_top_$$mode.sdc REPORT_DATABASE=$$folder/final.odb \
				REPORT_SPEF=$$folder/final.spef REPORT_PORTS="$$ports" REPORT_OUT=$(DEEP_ECO_PORTS)/$${release}_$$mode.txt \
				$(PNR) flow/top/port_report.tcl > $(DEEP_ECO_PORTS)/$${release}_$$mode.log 2>&1 \
				|| { tail -20 $(DEEP_ECO_PORTS)/$${release}_$$mode.log; exit 1; }; \
		done; \
	done
	python3 flow/eco_ports_table.py $(DEEP_ECO_TOP)/eco_ports_before.txt $(DEEP_ECO_PORTS) > $(DEEP_ECO_PORTS)/ports.txt
