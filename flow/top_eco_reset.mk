# RELEASE 1.5: COMMANDS CARRIED THROUGH AN APB RESET
# The patches in eco/carry/ go onto copies of the 1.1 copy (build/eco/src) and of the 1.4 copy
# (build/eco_deep/src), so all three products take the same change. The released RTL, bench
# and earlier patches stay as they are.
CARRY_PATCHES := $(sort $(wildcard eco/carry/*.patch))
CARRY_BUILD := $(BUILD)/carry
CARRY_SRC := $(CARRY_BUILD)/src
CARRY_RTL = $(patsubst $(ECO_SRC)/%,$(CARRY_SRC)/%,$(ECO_RTL))
DEEP_CARRY_BUILD := $(BUILD)/carry_deep
DEEP_CARRY_SRC := $(DEEP_CARRY_BUILD)/src
DEEP_CARRY_RTL = $(patsubst $(ECO_SRC)/%,$(DEEP_CARRY_SRC)/%,$(ECO_RTL))

.PHONY: carry-src deep-carry-src

# PATCHED COPIES
carry-src: $(CARRY_SRC)/applied

# Makes that carry a build's settings reach this stamp too, and must not change it.
$(CARRY_SRC)/inputs.sum: private override STAGE_NOTE =
$(CARRY_SRC)/inputs.sum: $(ECO_SRC)/applied $(CARRY_PATCHES) FORCE
	$(call update_sum,)

$(CARRY_SRC)/applied: $(CARRY_SRC)/inputs.sum flow/copy_patched.sh
	flow/copy_patched.sh $< $(ECO_SRC) $(CARRY_SRC) $(CARRY_PATCHES)

$(CARRY_RTL): $(CARRY_SRC)/applied ;

deep-carry-src: deep-eco-src-all
	$(MAKE) $(DEEP_CARRY_SRC)/applied

# Makes that carry a build's settings reach this stamp too, and must not change it.
$(DEEP_CARRY_SRC)/inputs.sum: private override STAGE_NOTE =
$(DEEP_CARRY_SRC)/inputs.sum: $(DEEP_ECO_SRC)/applied $(CARRY_PATCHES) FORCE
	$(call update_sum,)

$(DEEP_CARRY_SRC)/applied: $(DEEP_CARRY_SRC)/inputs.sum flow/copy_patched.sh
	flow/copy_patched.sh $< $(DEEP_ECO_SRC) $(DEEP_CARRY_SRC) $(CARRY_PATCHES)

$(DEEP_CARRY_RTL): $(DEEP_CARRY_SRC)/applied ;

# SYNTHESIS OF THE PATCHED COPIES
# One netlist for each product, with that product's settings. The ECO stage copies the changed
# registers' cones from it, and it is the reference of the equivalence proof and sign-off's
# files.synth.
CARRY_SYNTH := $(BUILD)/synth/atu_top_carry
FAST_CARRY_SYNTH := $(BUILD)/synth/atu_top_fast_carry
DEEP_CARRY_SYNTH := $(BUILD)/synth/atu_top_deep_carry

.PHONY: carry-synth fast-carry-synth deep-carry-synth
carry-synth: carry-src
	$(MAKE) top-synth TOP_SYNTH=$(CARRY_SYNTH) TOP_RTL="$(CARRY_RTL)"

fast-carry-synth: carry-src
	$(FAST_ENV) $(MAKE) top-synth $(FAST_TOP_VARS) TOP_SYNTH=$(FAST_CARRY_SYNTH) TOP_RTL="$(CARRY_RTL)"

deep-carry-synth: deep-carry-src
	$(DEEP_ENV) $(MAKE) top-synth $(DEEP_TOP_VARS) TOP_SYNTH=$(DEEP_CARRY_SYNTH) TOP_RTL="$(DEEP_CARRY_RTL)"

# ECO STAGE ON EACH ROUTED TOP
# The 1.1 top, the grade's top and the 1.4 top, each as make rebuilds it, take the changed cones
# by flow/top/eco_carry.tcl and the top's finishing. Each product keeps its own settings, partition
# views and, for the derivative, the slew limit of its SDC. The partitions are unchanged.
# Arguments: name, start folder, result folder, settings, partition folder, folder of the
# partition's LEF, patched netlist, slew SDC.
CARRY_TOP := $(BUILD)/top_carry
FAST_CARRY_TOP := $(BUILD)/top_fast_carry
DEEP_CARRY_TOP := $(BUILD)/top_deep_carry

define carry_top
$(1)_ENV = $(4) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(3) TOP_SDC=$(TOP_LAYOUT_SDC) \
	LOOKUP_LEF=$(abspath $(6)/atu_lookup.lef) LOOKUP_VIEWS=$(5) LOOKUP_GDS=$(5)/final.gds \
	TOP_TOOL_SCRIPTS="$(TOP_TOOL_SCRIPTS)" ECO_START=$(2)/final.odb ECO_START_SPEF=$(2)/final.spef \
	ECO_NETLIST=$(7) ECO_SLEW_SDC=$(8)
$(1)_SESSION = flow/top/session.tcl flow/top/fences.tcl $(TOP_TOOL_SCRIPTS) $(TOP_LAYOUT_SDC) $(8) \
	$(5)/atu_lookup_SS.lib $(5)/atu_lookup_FF.lib

$(3)/eco.sum: $(2)/final.odb $(2)/final.spef $(7) flow/top/eco_carry.tcl flow/top/eco_procs.tcl \
		flow/eco_cone.py flow/supply_vias.tcl $$($(1)_SESSION) FORCE
	$$(call update_sum,$(strip $(4)))

$(3)/eco.sum $(3)/final.sum: private override STAGE_NOTE =

$(3)/eco.odb: private THREADS = 8
$(3)/eco.odb: $(3)/eco.sum
	@mkdir -p $(3)
	$$($(1)_ENV) $$(PNR) flow/top/eco_carry.tcl > $(3)/eco.log 2>&1 || { tail -30 $(3)/eco.log; exit 1; }

$(3)/final.sum: $(3)/eco.odb flow/top/finish.tcl flow/lookup/merge_gds.py $$($(1)_SESSION) $(5)/final.gds FORCE
	$$(call update_sum,$(strip $(4)) lef=$(abspath $(6)/atu_lookup.lef))

$(3)/final.gds $(3)/final.def $(3)/final.odb: private THREADS = 4
$(3)/final.gds $(3)/final.def $(3)/final.odb &: $(3)/final.sum
	$$($(1)_ENV) $$(PNR) flow/top/finish.tcl > $(3)/final.log 2>&1 || { tail -30 $(3)/final.log; exit 1; }

$(3)/final.png: $(3)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LOOKUP_LEF=$(6)/atu_lookup.lef \
		PICTURE_DEF=$$< PICTURE_PNG=$$@ openroad -no_init -no_splash -exit flow/top/picture.tcl \
		> $(3)/final_picture.log 2>&1 || { tail -30 $(3)/final_picture.log; exit 1; }

# Timing views, one session for each corner
$(3)/atu_top_%.lib: private THREADS = 4
$(3)/atu_top_%.lib: $(3)/final.odb flow/top/timing_model.tcl $$($(1)_SESSION)
	$$($(1)_ENV) TOP_CORNER=$$* $$(PNR) flow/top/timing_model.tcl > $(3)/timing_model_$$*.log 2>&1 \
		|| { tail -30 $(3)/timing_model_$$*.log; exit 1; }
endef

$(eval $(call carry_top,CARRY,$(ECO_TOP),$(CARRY_TOP),,$(LOOKUP_BUILD),$(TOP_BUILD),$(CARRY_SYNTH)/netlist.v,))
$(eval $(call carry_top,FAST_CARRY,$(FAST_TOP_BUILD),$(FAST_CARRY_TOP),$(FAST_ENV),$(FAST_LOOKUP_BUILD),$(FAST_TOP_BUILD),$(FAST_CARRY_SYNTH)/netlist.v,))
$(eval $(call carry_top,DEEP_CARRY,$(DEEP_ECO_TOP),$(DEEP_CARRY_TOP),$(DEEP_ENV),$(DEEP_LOOKUP_BUILD),$(DEEP_TOP_BUILD),$(DEEP_CARRY_SYNTH)/netlist.v,$(DEEP_ECO_SDC)))

# The start databases and the patched netlists come from makes of their own, since the stamps
# above name files that must exist when make starts.
.PHONY: carry-final fast-carry-final deep-carry-final carry-views fast-carry-views deep-carry-views
carry-final: carry-synth
	$(MAKE) eco-final
	$(MAKE) $(CARRY_TOP)/final.gds $(CARRY_TOP)/final.png

fast-carry-final: fast-carry-synth
	$(MAKE) fast-all
	$(MAKE) $(FAST_CARRY_TOP)/final.gds $(FAST_CARRY_TOP)/final.png

deep-carry-final: deep-carry-synth
	$(MAKE) deep-eco-final
	$(MAKE) $(DEEP_CARRY_TOP)/final.gds $(DEEP_CARRY_TOP)/final.png

carry-views: carry-final
	$(MAKE) $(foreach corner,SS TT FF,$(CARRY_TOP)/atu_top_$(corner).lib)

fast-carry-views: fast-carry-final
	$(MAKE) $(foreach corner,SS TT FF,$(FAST_CARRY_TOP)/atu_top_$(corner).lib)

deep-carry-views: deep-carry-final
	$(MAKE) $(foreach corner,SS TT FF,$(DEEP_CARRY_TOP)/atu_top_$(corner).lib)
