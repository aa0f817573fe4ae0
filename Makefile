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
# Builds that run side by side may check the same stamp, so each writes its own temporary file.
define update_sum
	@mkdir -p $(dir $@); new=$@.$$$$.new; \
		{ sha256sum $(filter-out FORCE,$^); echo '$(1)$(if $(STAGE_NOTE), $(STAGE_NOTE))'; } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef
include $(wildcard flow/*.mk)
include tools/scan.mk
include tools/xcheck.mk

.PHONY: all model bench signoff handoff pictures clean
all: lookup-final lookup-abstract top-final

# SIGN-OFF
# The three delivered products of release 1.5 from the committed files to GDS: the 1.1 unit,
# the 1.2 GHz grade and the 1,023-segment derivative, each top through the ECOs of its releases
# (the 1.0 top through those of 1.1 and 1.5, the grade's through 1.5, the 1.3 top through 1.4
# and 1.5). Then the sign-off command on each delivered level, the project's own checks and the
# hand-offs. The three builds run side by side, each one stage after another. Each top's run
# waits for its partition's, since the top's level check reads the partition's report. A top's
# run takes up to 12 GB at its peak (15 GB with its timing sessions), and three side by side ran
# out of memory on this 48 GB machine, so at most two tops run at once: the derivative's top
# waits for the grade's (SIGNOFF_TOPS_IN_TURN). The grade's top copies its pins from the 1.0 top,
# so its build waits for the released one. Each run keeps its own log, and make shows each
# run's output when it ends. The derivative's levels are judged with the release bars
# (DEEP_SIGNOFF_FLAGS). The tops that earlier releases signed off and that 1.5 changes further
# (1.0, 1.1's ECO top, 1.2, 1.3 and 1.4's ECO top) are start databases here and are not run.
SIGNOFF_JOBS ?= 4
DEEP_SIGNOFF_JOBS ?= 6
DEEP_SIGNOFF_FLAGS ?= --release
SIGNOFF_LOGS := $(BUILD)/signoff_logs

signoff: sram-power eco-src
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j 3 --output-sync=target SIGNOFF_TOPS_IN_TURN=1 signoff-run-atu_top_eco signoff-run-atu_top_fast \
		signoff-run-atu_top_deep_eco
	$(MAKE) $(SIGNOFF_CHECKS)

# The project's own checks, equivalence, bench cases and hand-offs of the three products, which
# read the sign-off reports of the runs above.
SIGNOFF_CHECKS := lookup-check lookup-rules lookup-rules-bad top-rules-bad scan-final \
	xcheck-lookup-synth xcheck-lookup-layout \
	carry-checks carry-model-compare carry-equiv carry-equiv-bad carry-bench carry-bench-bad eco-c6 eco-c6-bad \
	fast-carry-checks fast-equiv fast-carry-equiv \
	deep-checks-bad deep-carry-checks deep-carry-equiv deep-eco-id deep-eco-id-bad \
	ir-share ir-share-bad deep-eco-ir-share \
	carry-handoff fast-carry-handoff deep-carry-handoff

# One level's sign-off run, with its verdict shown.
define signoff_level
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$(1).toml -j $(2) $(3) > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
		tail -2 $(SIGNOFF_LOGS)/$(1).log; exit $$status
endef

.PHONY: signoff-released signoff-fast signoff-deep
.PHONY: signoff-released-build signoff-fast-build signoff-deep-build
.PHONY: $(addprefix signoff-run-,atu_lookup atu_top_eco atu_lookup_fast atu_top_fast atu_lookup_deep atu_top_deep_eco)
# The top's placement stamp names the partition's view only once it exists when make starts,
# so the partition's views are built by a make of their own ahead of the top.
signoff-released-build:
	$(MAKE) -j 1 lookup-final lookup-abstract
	$(MAKE) -j 1 top-final eco-final eco-synth
	$(MAKE) -j 1 carry-final carry-views

signoff-fast-build: signoff-released-build
	$(MAKE) -j 1 fast-all
	$(MAKE) -j 1 fast-carry-final fast-carry-views

signoff-deep-build:
	$(MAKE) -j 1 deep-all
	$(MAKE) -j 1 deep-eco-final
	$(MAKE) -j 1 deep-carry-final deep-carry-views

signoff-run-atu_lookup: signoff-released-build
	$(call signoff_level,atu_lookup,$(SIGNOFF_JOBS))

signoff-run-atu_top_eco: signoff-run-atu_lookup
	$(call signoff_level,atu_top_eco,$(SIGNOFF_JOBS))

signoff-run-atu_lookup_fast: signoff-fast-build
	$(call signoff_level,atu_lookup_fast,$(SIGNOFF_JOBS))

signoff-run-atu_top_fast: signoff-run-atu_lookup_fast
	$(call signoff_level,atu_top_fast,$(SIGNOFF_JOBS))

signoff-run-atu_lookup_deep: signoff-deep-build
	$(call signoff_level,atu_lookup_deep,$(DEEP_SIGNOFF_JOBS),$(DEEP_SIGNOFF_FLAGS))

signoff-run-atu_top_deep_eco: signoff-run-atu_lookup_deep $(if $(SIGNOFF_TOPS_IN_TURN),signoff-run-atu_top_fast)
	$(call signoff_level,atu_top_deep_eco,$(DEEP_SIGNOFF_JOBS),$(DEEP_SIGNOFF_FLAGS))

# Each build with its own sign-off runs.
signoff-released: signoff-run-atu_top_eco
signoff-fast: signoff-run-atu_top_fast
signoff-deep: signoff-run-atu_top_deep_eco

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
# The small layout pictures of the README, made from each delivered level's final picture.
pictures: carry-final fast-carry-final deep-carry-final
	convert $(BUILD)/lookup/final.png -resize 640x doc/images/atu_lookup.png
	convert $(CARRY_TOP)/final.png -resize 900x doc/images/atu_top.png
	convert $(FAST_CARRY_TOP)/final.png -resize 900x doc/images/atu_top_fast.png
	convert $(DEEP_LOOKUP_BUILD)/final.png -resize 640x doc/images/atu_lookup_deep.png
	convert $(DEEP_CARRY_TOP)/final.png -resize 900x doc/images/atu_top_deep.png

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
CI_JOBS ?= 2

.PHONY: ci ci-model ci-function ci-flow ci-early lookup-placed-check
ci: sram-power eco-src
	$(MAKE) deep-eco-src
	$(MAKE) carry-src deep-carry-src
	$(MAKE) -j 6 --output-sync=target ci-model ci-function ci-layout

# The reference model's tests, at both depths, and those of the derivative's patched copy, which
# read the project's test cases beside the copy.
ci-model:
	python3 -m unittest model/test_atu_model.py
	ln -sfn $(abspath tests) $(DEEP_CARRY_SRC)/tests
	python3 -m unittest $(DEEP_CARRY_SRC)/model/test_atu_model.py

# The function runs read only the sources, so they run side by side, beside the layout checks,
# whose builds run one after another. The tops' mutants take longest, so they get more cores.
CI_FUNCTION := atu_lookup atu_top atu_top_eco atu_lookup_deep atu_top_deep atu_top_deep_eco
CI_JOBS_atu_top := 3
CI_JOBS_atu_top_eco := 3
CI_JOBS_atu_top_deep := 4
CI_JOBS_atu_top_deep_eco := 4

.PHONY: ci-layout $(addprefix ci-function-,$(CI_FUNCTION))
ci-function: $(addprefix ci-function-,$(CI_FUNCTION))

$(addprefix ci-function-,$(CI_FUNCTION)): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(or $(CI_JOBS_$*),$(CI_JOBS)) \
		--out $(CI_OUT)/$*_function

ci-layout:
	$(MAKE) -j 1 ci-flow
	$(MAKE) -j 1 ci-early-builds
	$(MAKE) -j 8 --output-sync=target ci-early

ci-flow: lookup-place lookup-check lookup-placed-check lookup-supply-vias-bad scan-lookup lookup-equiv top-equiv eco-c6-bad \
	fast-lookup-check vt-share-bad ir-share-bad deep-ci-flow deep-eco-id-bad carry-bench-bad

lookup-placed-check: $(BUILD)/lookup/placed.odb
	CHECK_DATABASE=$< CHECK_SDC=constraints/atu_lookup_func.sdc $(PNR) flow/check_placed.tcl \
		> $(BUILD)/lookup/check_placed.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|check_placed)' $(BUILD)/lookup/check_placed.log; exit $$status

ci-early-builds: lookup-place top-synth carry-synth fast-lookup-place fast-carry-synth deep-lookup-place deep-top-synth \
	deep-carry-synth

# Each early run reads a database or netlist that ci-early-builds left, and builds nothing.
CI_EARLY := lookup top top_eco lookup_fast top_fast lookup_deep top_deep top_deep_eco
CI_EARLY_INPUT_lookup := $(BUILD)/lookup/placed.def
CI_EARLY_INPUT_top := $(BUILD)/synth/atu_top/netlist.v
CI_EARLY_INPUT_top_eco := $(BUILD)/synth/atu_top_carry/netlist.v
CI_EARLY_INPUT_lookup_fast := $(FAST_LOOKUP_BUILD)/placed.def
CI_EARLY_INPUT_top_fast := $(BUILD)/synth/atu_top_fast_carry/netlist.v
CI_EARLY_INPUT_lookup_deep := $(DEEP_LOOKUP_BUILD)/placed.def
CI_EARLY_INPUT_top_deep := $(BUILD)/synth/atu_top_deep/netlist.v
CI_EARLY_INPUT_top_deep_eco := $(BUILD)/synth/atu_top_deep_carry/netlist.v

.PHONY: ci-early-builds $(addprefix ci-early-,$(CI_EARLY))
ci-early: $(addprefix ci-early-,$(CI_EARLY))

$(addprefix ci-early-,$(CI_EARLY)): ci-early-%:
	signoff run signoff/atu_$*.toml --early $(CI_EARLY_INPUT_$*) -j 2 --out $(CI_OUT)/$*_early
