# Top-level build: every result is rebuilt from committed files into build/
SHELL := /bin/bash
export BUILD := build

include tools/tools.mk

# CONTENT STAMPS
.PHONY: FORCE
FORCE:

# A stage reruns only when the content of its inputs changes: each .sum holds their sha256
# and the stage's settings, and is rewritten only when that text differs. STAGE_NOTE adds the
# settings that a whole build takes from its caller, such as the speed grade's.
define update_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)$(if $(STAGE_NOTE), $(STAGE_NOTE))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
include $(wildcard flow/*.mk)
include tools/scan.mk
include tools/xcheck.mk

.PHONY: all model bench signoff handoff pictures clean
all: lookup-final lookup-abstract top-final

# SIGN-OFF
# Every level from the committed files to GDS, the 1.1 top, the 1.2 GHz grade and the 1,023-segment
# derivative included, the sign-off command on each level (partition first, since the top's level
# check reads its report), then the project's own checks and the hand-offs.
SIGNOFF_JOBS ?= 8

signoff: lookup-final lookup-abstract top-final sram-power eco-final eco-synth fast-all deep-all
	signoff run signoff/atu_lookup.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/atu_top.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/atu_top_eco.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/atu_lookup_fast.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/atu_top_fast.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/atu_lookup_deep.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/atu_top_deep.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks scan scan-final model-compare lookup-check lookup-rules top-check top-rules \
		eco-checks eco-equiv eco-c6 eco-c6-bad eco-model-compare handoff \
		fast-checks fast-equiv fast-handoff ir-share ir-share-bad \
		deep-checks deep-checks-bad deep-ir-share deep-handoff

# DERIVATIVE 1.3
# The 1,023-segment unit (flow/deep.mk): both levels to GDS, the sign-off command on each,
# partition first, then the project's own checks of the derivative.
.PHONY: deep-signoff
deep-signoff: deep-all sram-power
	signoff run signoff/atu_lookup_deep.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/atu_top_deep.toml -j $(SIGNOFF_JOBS)
	$(MAKE) deep-checks deep-checks-bad deep-ir-share

# SCAN SHIFT ON THE ROUTED NETLISTS
# The same shift simulation as on the placed netlists, with the tree and repair buffers in.
.PHONY: scan-final
scan-final: lookup-final top-final
	$(MAKE) scan SCAN_BUILD=$(BUILD)/scan/final SCAN_LOOKUP_DB=$(BUILD)/lookup/final.odb \
		SCAN_TOP_DB=$(BUILD)/top/final.odb

# PICTURES
# The small layout pictures of the README, made from each level's final picture.
pictures: lookup-final top-final fast-all deep-all
	convert $(BUILD)/lookup/final.png -resize 640x doc/images/atu_lookup.png
	convert $(BUILD)/top/final.png -resize 900x doc/images/atu_top.png
	convert $(FAST_TOP_BUILD)/final.png -resize 900x doc/images/atu_top_fast.png
	convert $(DEEP_TOP_BUILD)/final.png -resize 900x doc/images/atu_top_deep.png

# SRAM POWER VIEWS
# Run-time copies of the kit's SRAM Liberty that carry the plan's SRAM power, for the sign-off
# power and IR drop of both levels.
.PHONY: sram-power
sram-power: $(BUILD)/kit/fakeram_256x128.lib

$(BUILD)/kit/fakeram_256x128.lib: flow/sram_power.py
	python3 flow/sram_power.py $(BUILD)/kit

# HAND-OFF VIEWS
# Release 1.1: the partition's views as in 1.0, and GDS, LEF, Liberty, netlist, SPEF and SDC
# of the ECO top, gathered in one folder.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
RELEASE := 1.1

HANDOFF_LOOKUP_ENV = LOOKUP_BUILD=$(BUILD)/lookup LOOKUP_SDC=constraints/atu_lookup_func.sdc \
	LOOKUP_NET_LAYERS=tools/net_layers.tcl
HANDOFF_TOP_ENV = $(ECO_BACK_ENV)

handoff: lookup-final lookup-abstract eco-final eco-views eco-rules eco-model-compare
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/atu_lookup $(HANDOFF)/atu_top
	cp $(BUILD)/lookup/final.gds $(HANDOFF)/atu_lookup/atu_lookup.gds
	cp $(BUILD)/lookup/atu_lookup.lef $(BUILD)/lookup/atu_lookup_SS.lib $(BUILD)/lookup/atu_lookup_TT.lib \
		$(BUILD)/lookup/atu_lookup_FF.lib $(HANDOFF)/atu_lookup/
	cp $(BUILD)/lookup/final.v $(HANDOFF)/atu_lookup/atu_lookup.v
	cp $(BUILD)/lookup/final.spef $(HANDOFF)/atu_lookup/atu_lookup.spef
	cp $(ECO_TOP)/final.gds $(HANDOFF)/atu_top/atu_top.gds
	cp $(ECO_VIEWS) $(HANDOFF)/atu_top/
	cp $(ECO_TOP)/final.v $(HANDOFF)/atu_top/atu_top.v
	cp $(ECO_TOP)/final.spef $(HANDOFF)/atu_top/atu_top.spef
	LOOKUP_DB=$(ECO_TOP)/final.odb LOOKUP_LEF=$(HANDOFF)/atu_top/atu_top.lef $(PNR) flow/top/abstract.tcl \
		> $(HANDOFF)/atu_top/abstract.log 2>&1 || { tail -20 $(HANDOFF)/atu_top/abstract.log; exit 1; }
	for mode in func shift; do \
		HANDOFF_LEVEL=lookup HANDOFF_SDC=constraints/atu_lookup_$$mode.sdc HANDOFF_OUT=$(HANDOFF)/atu_lookup/atu_lookup_$$mode.sdc \
			$(HANDOFF_LOOKUP_ENV) $(PNR) flow/handoff_sdc.tcl > $(HANDOFF)/atu_lookup/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF)/atu_lookup/sdc_$$mode.log; exit 1; }; \
		HANDOFF_LEVEL=top HANDOFF_SDC=constraints/atu_top_$$mode.sdc HANDOFF_OUT=$(HANDOFF)/atu_top/atu_top_$$mode.sdc \
			$(HANDOFF_TOP_ENV) $(PNR) flow/handoff_sdc.tcl > $(HANDOFF)/atu_top/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF)/atu_top/sdc_$$mode.log; exit 1; }; \
	done
	python3 flow/handoff_reports.py $(HANDOFF) \
		--level atu_lookup $(HANDOFF_SIGNOFF)/atu_lookup $(BUILD)/lookup/rules.log \
		--level atu_top $(HANDOFF_SIGNOFF)/atu_top_eco $(ECO_TOP)/rules.log
	commit=$$(git rev-parse HEAD); \
		if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit=$$commit-dirty; fi; \
		{ echo "Release $(RELEASE) of the range translation unit"; \
		echo "Commit $$commit"; \
		echo "atu_top is the $(RELEASE) top, the functional ECO in eco/ made on the routed 1.0 top."; \
		echo "The atu_lookup views are unchanged from release 1.0."; } > $(HANDOFF)/RELEASE
	@cat $(HANDOFF)/RELEASE
	@ls -l $(HANDOFF)/atu_lookup $(HANDOFF)/atu_top

# PROTOCOL MODELS
# Outside CI: each model run is bounded to five minutes.
model:
	bash model/run_models.sh

# CONTINUOUS INTEGRATION
# The checks that every landing passes; README.rst names 'make ci' as the test command.
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-model ci-function ci-flow ci-early lookup-placed-check
ci: sram-power ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest -q model

ci-function: eco-src
	signoff run signoff/atu_lookup.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/lookup_function
	signoff run signoff/atu_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_function
	signoff run signoff/atu_top_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_eco_function
	signoff run signoff/atu_lookup_deep.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/lookup_deep_function
	signoff run signoff/atu_top_deep.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top_deep_function

ci-flow: lookup-place lookup-check lookup-placed-check lookup-supply-vias-bad scan-lookup lookup-equiv top-equiv eco-c6-bad \
	fast-lookup-check vt-share-bad ir-share-bad deep-ci-flow

lookup-placed-check: $(BUILD)/lookup/placed.odb
	CHECK_DATABASE=$< CHECK_SDC=constraints/atu_lookup_func.sdc $(PNR) flow/check_placed.tcl \
		> $(BUILD)/lookup/check_placed.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|check_placed)' $(BUILD)/lookup/check_placed.log; exit $$status

ci-early: lookup-place top-synth eco-synth fast-lookup-place fast-top-synth deep-ci-early
	signoff run signoff/atu_lookup.toml --early $(BUILD)/lookup/placed.def --out $(CI_OUT)/lookup_early
	signoff run signoff/atu_top.toml --early $(BUILD)/synth/atu_top/netlist.v --out $(CI_OUT)/top_early
	signoff run signoff/atu_top_eco.toml --early $(BUILD)/eco/synth/netlist.v --out $(CI_OUT)/top_eco_early
	signoff run signoff/atu_lookup_fast.toml --early $(FAST_LOOKUP_BUILD)/placed.def --out $(CI_OUT)/lookup_fast_early
	signoff run signoff/atu_top_fast.toml --early $(BUILD)/synth/atu_top_fast/netlist.v --out $(CI_OUT)/top_fast_early
