# EQUIVALENCE
# Each check proves a netlist equal to its RTL, read by gatesyn as a flat reference. eqcheck
# refuses inputs in its working folder and paths through a symbolic link, so it runs in the
# physical folder of the check with its inputs in in/. Only exit 0 is a pass: exit 2 means
# no answer within the budget and fails too.
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_THREADS ?= 4

# The budget also steers the search. At 400 s or less the partition proof found no relation
# and ran out of time, while from 500 s on the same job passed in 4 s.
EQUIV_BUDGET ?= 600

EQUIV_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_REFERENCE = gatesyn ref
EQUIV_SOURCES = tools/equiv.mk tools/equiv_job.tcl

.PHONY: lookup-equiv top-equiv

# Job and proof: folder, top, clocks, constants, libraries
define equiv_prove
	EQUIV_TOP=$(2) EQUIV_CLOCKS="$(3)" EQUIV_CONSTANTS="$(4)" EQUIV_LIBERTY="$(5)" \
		EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_THREADS=$(EQUIV_THREADS) tclsh tools/equiv_job.tcl $(1)/job.yaml
	cd -P $(1) && $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict:' run.log | cut -c1-400; \
		if [ $$status -ne 0 ]; then tail -20 run.log; exit 1; fi
	grep -h 'Verdict:' $(1)/run.log > $@
endef

# PLACED PARTITION
# The placed database after scan swap, stitching and repair, against the partition RTL with
# its SRAM macros as boxes. The stitched chains only shift under scan_en, so it is held low.
EQUIV_LOOKUP_DIR := $(EQUIV_BUILD)/atu_lookup
EQUIV_LOOKUP_LIBERTY = $(EQUIV_LIBERTY) $(LOOKUP_MACROS:%=$(EQUIV_LIBRARY_DIR)/%.lib)

lookup-equiv: $(EQUIV_LOOKUP_DIR)/verdict.txt

$(EQUIV_LOOKUP_DIR)/inputs.sum: $(BUILD)/lookup/placed.odb $(wildcard rtl/*.sv) flow/equiv_netlist.tcl $(EQUIV_SOURCES) FORCE
	$(call update_sum,macros=$(LOOKUP_MACROS) budget=$(EQUIV_BUDGET))

$(EQUIV_LOOKUP_DIR)/verdict.txt: $(EQUIV_LOOKUP_DIR)/inputs.sum
	@rm -f $@
	@mkdir -p $(@D)/in
	EQUIV_DATABASE=$(BUILD)/lookup/placed.odb EQUIV_NETLIST=$(@D)/in/netlist.v \
		$(PNR) flow/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(EQUIV_REFERENCE) --top atu_lookup $(addprefix --lib ,$(EQUIV_LOOKUP_LIBERTY)) --remove-port scan_out \
		--findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(LOOKUP_RTL) \
		> $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	$(call equiv_prove,$(@D),atu_lookup,clk,scan_en 0,$(EQUIV_LOOKUP_LIBERTY))

# TOP NETLIST
# The synthesized top with the partitions as boxes. Its chains are not stitched yet, so
# scan_out is compared as the RTL ties it.
EQUIV_TOP_DIR := $(EQUIV_BUILD)/atu_top

top-equiv: $(EQUIV_TOP_DIR)/verdict.txt

$(EQUIV_TOP_DIR)/inputs.sum: $(BUILD)/synth/atu_top/netlist.v $(wildcard rtl/*.sv) $(EQUIV_SOURCES) FORCE
	$(call update_sum,budget=$(EQUIV_BUDGET))

$(EQUIV_TOP_DIR)/verdict.txt: $(EQUIV_TOP_DIR)/inputs.sum
	@rm -f $@
	@mkdir -p $(@D)/in
	cp $(BUILD)/synth/atu_top/netlist.v $(@D)/in/netlist.v
	$(EQUIV_REFERENCE) --top atu_top $(addprefix --lib ,$(EQUIV_LIBERTY)) --blackbox atu_lookup \
		--findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(TOP_RTL) \
		> $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	$(call equiv_prove,$(@D),atu_top,clk pclk,,$(EQUIV_LIBERTY))

# ROUTED ECO TOP
# The release 1.1 top after the ECO stage and its finishing, with its chains stitched and
# held by scan_en, against the patched copy of the RTL with the partitions as boxes.
EQUIV_ECO_DIR := $(EQUIV_BUILD)/atu_top_eco

.PHONY: eco-equiv
eco-equiv: $(EQUIV_ECO_DIR)/verdict.txt

$(EQUIV_ECO_DIR)/inputs.sum: $(BUILD)/eco/top/final.odb $(BUILD)/eco/src/applied flow/equiv_netlist.tcl $(EQUIV_SOURCES) FORCE
	$(call update_sum,budget=$(EQUIV_BUDGET))

$(EQUIV_ECO_DIR)/verdict.txt: $(EQUIV_ECO_DIR)/inputs.sum
	@rm -f $@
	@mkdir -p $(@D)/in
	EQUIV_DATABASE=$(BUILD)/eco/top/final.odb EQUIV_NETLIST=$(@D)/in/netlist.v \
		$(PNR) flow/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(EQUIV_REFERENCE) --top atu_top $(addprefix --lib ,$(EQUIV_LIBERTY)) --blackbox atu_lookup --remove-port scan_out \
		--findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(ECO_RTL) \
		> $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	$(call equiv_prove,$(@D),atu_top,clk pclk,scan_en 0,$(EQUIV_LIBERTY))

# ROUTED 1.2 GHZ GRADE
# Each level's final database of the grade, chains held by scan_en, against the 1.1 RTL: the
# partition's own files (no patch touches them) and the patched copy at the top.
EQUIV_FAST_LOOKUP_DIR := $(EQUIV_BUILD)/atu_lookup_fast
EQUIV_FAST_TOP_DIR := $(EQUIV_BUILD)/atu_top_fast

.PHONY: fast-equiv
fast-equiv: $(EQUIV_FAST_LOOKUP_DIR)/verdict.txt $(EQUIV_FAST_TOP_DIR)/verdict.txt

$(EQUIV_FAST_LOOKUP_DIR)/inputs.sum: $(BUILD)/lookup_fast/final.odb $(wildcard rtl/*.sv) flow/equiv_netlist.tcl $(EQUIV_SOURCES) FORCE
	$(call update_sum,macros=$(LOOKUP_MACROS) budget=$(EQUIV_BUDGET))

$(EQUIV_FAST_LOOKUP_DIR)/verdict.txt: $(EQUIV_FAST_LOOKUP_DIR)/inputs.sum
	@rm -f $@
	@mkdir -p $(@D)/in
	EQUIV_DATABASE=$(BUILD)/lookup_fast/final.odb EQUIV_NETLIST=$(@D)/in/netlist.v \
		$(PNR) flow/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(EQUIV_REFERENCE) --top atu_lookup $(addprefix --lib ,$(EQUIV_LOOKUP_LIBERTY)) --remove-port scan_out \
		--findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(LOOKUP_RTL) \
		> $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	$(call equiv_prove,$(@D),atu_lookup,clk,scan_en 0,$(EQUIV_LOOKUP_LIBERTY))

$(EQUIV_FAST_TOP_DIR)/inputs.sum: $(BUILD)/top_fast/final.odb $(BUILD)/eco/src/applied flow/equiv_netlist.tcl $(EQUIV_SOURCES) FORCE
	$(call update_sum,budget=$(EQUIV_BUDGET))

$(EQUIV_FAST_TOP_DIR)/verdict.txt: $(EQUIV_FAST_TOP_DIR)/inputs.sum
	@rm -f $@
	@mkdir -p $(@D)/in
	EQUIV_DATABASE=$(BUILD)/top_fast/final.odb EQUIV_NETLIST=$(@D)/in/netlist.v \
		$(PNR) flow/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(EQUIV_REFERENCE) --top atu_top $(addprefix --lib ,$(EQUIV_LIBERTY)) --blackbox atu_lookup --remove-port scan_out \
		--findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(ECO_RTL) \
		> $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	$(call equiv_prove,$(@D),atu_top,clk pclk,scan_en 0,$(EQUIV_LIBERTY))

# ECO OF THE DERIVATIVE'S TOP (RELEASE 1.4)
# The final database of the ECO, chains held by scan_en, against the 1.4 copy at depth 1,023.
EQUIV_DEEP_ECO_DIR := $(EQUIV_BUILD)/atu_top_deep_eco

.PHONY: deep-eco-equiv
deep-eco-equiv: $(EQUIV_DEEP_ECO_DIR)/verdict.txt

$(EQUIV_DEEP_ECO_DIR)/inputs.sum: $(BUILD)/top_deep_eco/final.odb $(BUILD)/eco_deep/src/applied flow/equiv_netlist.tcl \
		$(EQUIV_SOURCES) FORCE
	$(call update_sum,budget=$(EQUIV_BUDGET) $(DEEP_DEFINES))

$(EQUIV_DEEP_ECO_DIR)/verdict.txt: $(EQUIV_DEEP_ECO_DIR)/inputs.sum
	@rm -f $@
	@mkdir -p $(@D)/in
	EQUIV_DATABASE=$(BUILD)/top_deep_eco/final.odb EQUIV_NETLIST=$(@D)/in/netlist.v \
		$(PNR) flow/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(EQUIV_REFERENCE) --top atu_top -D $(DEEP_DEFINES) $(addprefix --lib ,$(EQUIV_LIBERTY)) --blackbox atu_lookup \
		--remove-port scan_out --findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(DEEP_ECO_RTL) \
		> $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	$(call equiv_prove,$(@D),atu_top,clk pclk,scan_en 0,$(EQUIV_LIBERTY))

# COMMANDS CARRIED THROUGH AN APB RESET (RELEASE 1.5)
# Each product's top after its ECO stage, chains held by scan_en, against its patched copy: the
# 1.1 top and the grade's against build/carry/src, the derivative's at depth 1,023 against
# build/carry_deep/src. The bad case proves the 1.1 top of release 1.1 against the same copy,
# which must fail at the command crossing.
# Arguments: folder, database, patched copy, RTL variable, defines variable. The variables are
# read when the recipe runs, since the derivative's settings are defined after this file.
define equiv_carry
$(1)/inputs.sum: $(2) $(3)/applied flow/equiv_netlist.tcl $(EQUIV_SOURCES) FORCE
	$$(call update_sum,budget=$(EQUIV_BUDGET) $$($(5)))

$(1)/verdict.txt: $(1)/inputs.sum
	@rm -f $$@
	@mkdir -p $$(@D)/in
	EQUIV_DATABASE=$(2) EQUIV_NETLIST=$$(@D)/in/netlist.v \
		$$(PNR) flow/equiv_netlist.tcl > $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; exit 1; }
	$$(EQUIV_REFERENCE) --top atu_top $$(if $$($(5)),-D $$($(5))) $$(addprefix --lib ,$$(EQUIV_LIBERTY)) --blackbox atu_lookup \
		--remove-port scan_out --findings $$(@D)/in/reference.findings -o $$(@D)/in/reference.v $$($(4)) \
		> $$(@D)/reference.log 2>&1 || { tail -20 $$(@D)/reference.log; exit 1; }
	$$(call equiv_prove,$$(@D),atu_top,clk pclk,scan_en 0,$$(EQUIV_LIBERTY))
endef

$(eval $(call equiv_carry,$(EQUIV_BUILD)/atu_top_carry,$(BUILD)/top_carry/final.odb,$(BUILD)/carry/src,CARRY_RTL,))
$(eval $(call equiv_carry,$(EQUIV_BUILD)/atu_top_fast_carry,$(BUILD)/top_fast_carry/final.odb,$(BUILD)/carry/src,CARRY_RTL,))
$(eval $(call equiv_carry,$(EQUIV_BUILD)/atu_top_deep_carry,$(BUILD)/top_deep_carry/final.odb,$(BUILD)/carry_deep/src,DEEP_CARRY_RTL,DEEP_DEFINES))
$(eval $(call equiv_carry,$(EQUIV_BUILD)/atu_top_carry_bad,$(BUILD)/eco/top/final.odb,$(BUILD)/carry/src,CARRY_RTL,))

.PHONY: carry-equiv fast-carry-equiv deep-carry-equiv carry-equiv-bad
carry-equiv: $(EQUIV_BUILD)/atu_top_carry/verdict.txt
fast-carry-equiv: $(EQUIV_BUILD)/atu_top_fast_carry/verdict.txt
deep-carry-equiv: $(EQUIV_BUILD)/atu_top_deep_carry/verdict.txt

# Only a proof that ends in a difference passes: a time-out or a crash fails here as well.
carry-equiv-bad:
	@if $(MAKE) $(EQUIV_BUILD)/atu_top_carry_bad/verdict.txt > $(EQUIV_BUILD)/carry_bad.log 2>&1; then \
		echo "FAIL the release 1.1 top proved equal to the 1.5 RTL"; exit 1; fi
	@grep -h 'Verdict:' $(EQUIV_BUILD)/atu_top_carry_bad/run.log | cut -c1-400
	@grep -q 'Verdict: *NOT' $(EQUIV_BUILD)/atu_top_carry_bad/run.log \
		|| { echo "FAIL the proof of the release 1.1 top did not end in a difference"; exit 1; }
