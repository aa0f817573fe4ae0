# TOP LEVEL LAYOUT
TOP_BUILD := $(BUILD)/top
TOP_NETLIST := $(BUILD)/synth/atu_top/netlist.v
TOP_LAYOUT_SDC := constraints/atu_top_func.sdc
TOP_LOOKUP_DB ?= $(LOOKUP_BUILD)/pdn.odb
TOP_LOOKUP_LIB ?= $(wildcard $(LOOKUP_BUILD)/atu_lookup_SS.lib)

# TOP_PINS_DEF names a laid-out top whose pins a drop-in build copies.
TOP_PINS_DEF ?=

TOP_STAGE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(TOP_BUILD) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_LAYOUT_SDC) \
	LOOKUP_LEF=$(TOP_BUILD)/atu_lookup.lef LOOKUP_LIB=$(TOP_LOOKUP_LIB) \
	$(if $(TOP_PINS_DEF),TOP_PINS_DEF=$(TOP_PINS_DEF))

define top_stage
	$(TOP_STAGE_ENV) $(PNR) $(1) > $(TOP_BUILD)/$(2).log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }
endef

.PHONY: top-abstract top-floorplan top-pdn top-place top-picture top-check

# PARTITION ABSTRACT
# Taken from the partition's floorplan and grid until its own hand-off views exist.
top-abstract: $(TOP_BUILD)/atu_lookup.lef

$(TOP_BUILD)/abstract.sum: $(TOP_LOOKUP_DB) flow/top/abstract.tcl FORCE
	$(call update_sum)

$(TOP_BUILD)/atu_lookup.lef: $(TOP_BUILD)/abstract.sum
	LOOKUP_DB=$(TOP_LOOKUP_DB) LOOKUP_LEF=$@ $(PNR) flow/top/abstract.tcl > $(TOP_BUILD)/abstract.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/abstract.log; exit 1; }

# FLOORPLAN AND POWER GRID
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb

$(TOP_BUILD)/floorplan.sum: $(TOP_NETLIST) $(TOP_BUILD)/atu_lookup.lef flow/top/floorplan.tcl flow/scan/swap.tcl \
		$(TOP_PINS_DEF) FORCE
	$(call update_sum)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	$(call top_stage,flow/top/floorplan.tcl,floorplan)

$(TOP_BUILD)/pdn.sum: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl flow/supply_vias.tcl FORCE
	$(call update_sum)

$(TOP_BUILD)/pdn.odb $(TOP_BUILD)/power_sources.toml &: $(TOP_BUILD)/pdn.sum
	$(call top_stage,flow/top/pdn.tcl,pdn)

.PHONY: top-supply-vias-bad
top-supply-vias-bad: $(TOP_BUILD)/pdn.odb flow/supply_vias.tcl tests/cases/supply_vias_bad.tcl
	if SUPPLY_VIAS_SOURCE=$< $(PNR) tests/cases/supply_vias_bad.tcl > $(TOP_BUILD)/supply_vias_bad.log 2>&1; \
		then echo "FAIL supply-via rules passed a bad grid"; exit 1; fi
	grep -E '^(added|FAIL)' $(TOP_BUILD)/supply_vias_bad.log | head -4
	grep -q '^FAIL supply via' $(TOP_BUILD)/supply_vias_bad.log

# PLACEMENT
top-place: $(TOP_BUILD)/place.odb top-picture

$(TOP_BUILD)/place.sum: $(TOP_BUILD)/pdn.odb $(TOP_LAYOUT_SDC) $(TOP_LOOKUP_LIB) flow/top/place.tcl flow/top/fences.tcl \
		flow/scan/stitch.tcl FORCE
	$(call update_sum)

$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/place.guide &: $(TOP_BUILD)/place.sum
	$(call top_stage,flow/top/place.tcl,place)

# PICTURE AND CHECKS
top-picture: $(TOP_BUILD)/place.png

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LOOKUP_LEF=$(TOP_BUILD)/atu_lookup.lef \
		PICTURE_DEF=$< PICTURE_PNG=$@ openroad -no_init -no_splash -exit flow/top/picture.tcl \
		> $(TOP_BUILD)/picture.log 2>&1 || { tail -30 $(TOP_BUILD)/picture.log; exit 1; }

# The placed database and its global route, unless a later database is given with the guides
# that its wires were routed from.
TOP_CHECK_DB ?= $(TOP_BUILD)/place.odb
TOP_CHECK_GUIDES ?= $(TOP_BUILD)/place.guide
TOP_CHECK_LOGS ?= $(TOP_BUILD)

top-check: $(TOP_CHECK_DB) $(TOP_CHECK_GUIDES)
	@mkdir -p $(TOP_CHECK_LOGS)
	CHECK_DB=$(TOP_CHECK_DB) $(PNR) flow/check_top_floorplan.tcl > $(TOP_CHECK_LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(FAIL|M7|check_)' $(TOP_CHECK_LOGS)/check_floorplan.log; \
		CHECK_DB=$(TOP_CHECK_DB) CHECK_GUIDES=$(TOP_CHECK_GUIDES) $(PNR) flow/check_gaps.tcl \
		> $(TOP_CHECK_LOGS)/check_gaps.log 2>&1 || status=1; \
		grep -E '^(FAIL|north|south|check_)' $(TOP_CHECK_LOGS)/check_gaps.log; exit $$status
