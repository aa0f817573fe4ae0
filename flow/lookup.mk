# LOOKUP PARTITION
LOOKUP_BUILD := $(BUILD)/lookup
LOOKUP_SYNTH := $(BUILD)/synth/atu_lookup
LOOKUP_SDC := constraints/atu_lookup_func.sdc
LOOKUP_MACROS := fakeram_32x46 fakeram7_64x21 fakeram7_128x64 fakeram7_256x34 fakeram_256x128
LOOKUP_VT ?= LVT RVT
LOOKUP_FLOORPLAN ?= flow/lookup/floorplan.tcl

RTL_PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
LOOKUP_RTL = $(RTL_PACKAGES) rtl/atu_lookup.sv rtl/clock_gate.sv \
	$(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/lookup_*.sv rtl/sram_*.sv rtl/cla_*.sv)))

.PHONY: lookup-synth lookup-floorplan lookup-pdn lookup-place lookup-check lookup-picture

# SYNTHESIS
lookup-synth: $(LOOKUP_SYNTH)/netlist.v

$(LOOKUP_SYNTH)/inputs.sum: $(LOOKUP_RTL) $(LOOKUP_SDC) tools/synth.tcl FORCE
	$(call update_sum,vt=$(LOOKUP_VT) macros=$(LOOKUP_MACROS))

$(LOOKUP_SYNTH)/netlist.v: $(LOOKUP_SYNTH)/inputs.sum
	SYNTH_TOP=atu_lookup SYNTH_OUT=$(LOOKUP_SYNTH) SYNTH_SDC=$(LOOKUP_SDC) \
	SYNTH_SOURCES="$(LOOKUP_RTL)" SYNTH_BLACKBOX="" SYNTH_MACROS="$(LOOKUP_MACROS)" \
	SYNTH_VT="$(LOOKUP_VT)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) > $(LOOKUP_SYNTH)/synth.log 2>&1 || { tail -30 $(LOOKUP_SYNTH)/synth.log; exit 1; }
	python3 flow/check_vt_share.py $@

# FLOORPLAN AND POWER GRID
LOOKUP_STAGE_ENV = LOOKUP_BUILD=$(LOOKUP_BUILD) LOOKUP_NETLIST=$(LOOKUP_SYNTH)/netlist.v LOOKUP_SDC=$(LOOKUP_SDC)

lookup-floorplan: $(LOOKUP_BUILD)/floorplan.odb
lookup-pdn: $(LOOKUP_BUILD)/pdn.odb

$(LOOKUP_BUILD)/floorplan.sum: $(LOOKUP_SYNTH)/netlist.v $(LOOKUP_SDC) $(LOOKUP_FLOORPLAN) flow/lookup/libraries.tcl flow/scan/swap.tcl FORCE
	$(call update_sum)

$(LOOKUP_BUILD)/floorplan.odb: $(LOOKUP_BUILD)/floorplan.sum
	$(LOOKUP_STAGE_ENV) $(PNR) $(LOOKUP_FLOORPLAN) > $(LOOKUP_BUILD)/floorplan.log 2>&1 \
		|| { tail -30 $(LOOKUP_BUILD)/floorplan.log; exit 1; }

$(LOOKUP_BUILD)/pdn.sum: $(LOOKUP_BUILD)/floorplan.odb flow/lookup/pdn.tcl flow/supply_vias.tcl FORCE
	$(call update_sum)

$(LOOKUP_BUILD)/pdn.odb: $(LOOKUP_BUILD)/pdn.sum
	$(LOOKUP_STAGE_ENV) $(PNR) flow/lookup/pdn.tcl > $(LOOKUP_BUILD)/pdn.log 2>&1 \
		|| { tail -30 $(LOOKUP_BUILD)/pdn.log; exit 1; }

# The supply-via rules must refuse a copy of the grid with one bad via of each kind.
.PHONY: lookup-supply-vias-bad
lookup-supply-vias-bad: $(LOOKUP_BUILD)/pdn.odb flow/supply_vias.tcl tests/cases/supply_vias_bad.tcl
	if SUPPLY_VIAS_SOURCE=$< $(PNR) tests/cases/supply_vias_bad.tcl > $(LOOKUP_BUILD)/supply_vias_bad.log 2>&1; \
		then echo "FAIL supply-via rules passed a bad grid"; exit 1; fi
	grep -E '^(added|FAIL)' $(LOOKUP_BUILD)/supply_vias_bad.log | head -4
	grep -q '^FAIL supply via' $(LOOKUP_BUILD)/supply_vias_bad.log

# PLACEMENT
lookup-place: $(LOOKUP_BUILD)/placed.odb

$(LOOKUP_BUILD)/place.sum: $(LOOKUP_BUILD)/pdn.odb $(LOOKUP_SDC) flow/lookup/place.tcl flow/lookup/libraries.tcl flow/scan/stitch.tcl FORCE
	$(call update_sum)

$(LOOKUP_BUILD)/placed.odb: $(LOOKUP_BUILD)/place.sum
	$(LOOKUP_STAGE_ENV) $(PNR) flow/lookup/place.tcl > $(LOOKUP_BUILD)/place.log 2>&1 \
		|| { tail -30 $(LOOKUP_BUILD)/place.log; exit 1; }
	python3 flow/check_vt_share.py $(LOOKUP_BUILD)/placed.def

# CHECKS AND PICTURE
lookup-check: $(LOOKUP_BUILD)/placed.odb
	CHECK_DATABASE=$(LOOKUP_BUILD)/placed.odb $(PNR) flow/check_floorplan.tcl \
		> $(LOOKUP_BUILD)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)' $(LOOKUP_BUILD)/check_floorplan.log; exit $$status

lookup-picture: $(LOOKUP_BUILD)/placed.png

$(LOOKUP_BUILD)/placed.png: $(LOOKUP_BUILD)/placed.odb flow/lookup/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LOOKUP_BUILD)/placed.def PICTURE_PNG=$@ \
		openroad -no_init -no_splash -exit flow/lookup/picture.tcl > $(LOOKUP_BUILD)/picture.log 2>&1
