# RELEASE 1.1: FUNCTIONAL ECO ON THE ROUTED 1.0 TOP
# The 1.0 RTL, scripts and databases stay as they are. The patches in eco/ go onto a copy of
# rtl/ and tb/, the copy is synthesized for the equivalence proof, and the change is made by
# a scripted stage on build/top/final.odb, followed by the 1.0 finishing.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_TOP := $(ECO_BUILD)/top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-layout eco-final eco-views

# PATCHED COPY
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sum: $(shell find rtl tb -type f | sort) $(ECO_PATCHES) FORCE
	$(call update_sum,)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cp $< $@

$(ECO_RTL): $(ECO_SRC)/applied ;

# SYNTHESIS OF THE PATCHED COPY
# The reference for the equivalence of the ECO netlist; the layout keeps the 1.0 cells.
eco-synth: $(ECO_SYNTH)/netlist.v

$(ECO_SYNTH)/inputs.sum: $(ECO_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call update_sum,vt=$(TOP_VT) blackbox=atu_lookup)

$(ECO_SYNTH)/netlist.v: $(ECO_SYNTH)/inputs.sum
	SYNTH_TOP=atu_top SYNTH_OUT=$(ECO_SYNTH) SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SOURCES="$(ECO_RTL)" SYNTH_BLACKBOX=atu_lookup SYNTH_MACROS="" \
	SYNTH_VT="$(TOP_VT)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	python3 flow/check_vt_share.py $@

# ECO STAGE ON THE ROUTED TOP
ECO_BACK_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(ECO_TOP) TOP_SDC=$(TOP_LAYOUT_SDC) \
	LOOKUP_LEF=$(TOP_BUILD)/atu_lookup.lef LOOKUP_VIEWS=$(TOP_LOOKUP_VIEWS) LOOKUP_GDS=$(TOP_LOOKUP_GDS) \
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
	$(call update_sum,views=$(TOP_LOOKUP_VIEWS))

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
