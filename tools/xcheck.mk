# FOUR-STATE RESET SIMULATION
# Each level's netlist starts from X with the kit's cell models; after every reset no control
# output may be unknown.
XCHECK_BUILD := $(OWN_BUILD)/xcheck
XCHECK_TOP_NETLIST ?= $(TOP_NETLIST)
XCHECK_MODELS = $(SCAN_CELLS) $(sort $(wildcard tb/macros/*.sv))
# XCHECK_DEFINES carries a derivative's table depth to the testbench, as +define+ATU_DEPTH=1023.
XCHECK_DEFINES ?=
XCHECK_SIM = $(SIM) -nospecify --threads $(THREADS) --build-threads $(THREADS) --top xcheck_tb $(XCHECK_DEFINES)

# $(1) run name, $(2) extra options, $(3) netlists
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)
	$(XCHECK_SIM) $(2) $(XCHECK_MODELS) $(3) tb/xcheck/xcheck_tb.sv > $(XCHECK_BUILD)/$(1).log 2>&1; status=$$?; \
		grep -E '^(XCHECK|ERROR|ports open|responses)' $(XCHECK_BUILD)/$(1).log; \
		grep -q '^XCHECK PASS' $(XCHECK_BUILD)/$(1).log && exit $$status || exit 1
endef

.PHONY: xcheck xcheck-lookup-synth xcheck-top-synth xcheck-lookup-layout xcheck-top-layout
xcheck: xcheck-lookup-synth xcheck-top-synth xcheck-lookup-layout xcheck-top-layout

xcheck-lookup-synth: $(SCAN_CELLS) $(LOOKUP_SYNTH)/netlist.v tb/xcheck/xcheck_tb.sv
	$(call xcheck_run,lookup_synth,,$(LOOKUP_SYNTH)/netlist.v)

xcheck-top-synth: $(SCAN_CELLS) $(LOOKUP_SYNTH)/netlist.v $(XCHECK_TOP_NETLIST) tb/xcheck/xcheck_tb.sv
	$(call xcheck_run,top_synth,+define+XCHECK_TOP,$(LOOKUP_SYNTH)/netlist.v $(XCHECK_TOP_NETLIST))

xcheck-lookup-layout: $(SCAN_CELLS) $(OWN_BUILD)/lookup/atu_lookup.v tb/xcheck/xcheck_tb.sv
	$(call xcheck_run,lookup_layout,,$(OWN_BUILD)/lookup/atu_lookup.v)

xcheck-top-layout: $(SCAN_CELLS) $(OWN_BUILD)/lookup/atu_lookup.v $(OWN_BUILD)/top/atu_top.v tb/xcheck/xcheck_tb.sv
	$(call xcheck_run,top_layout,+define+XCHECK_TOP,$(OWN_BUILD)/lookup/atu_lookup.v $(OWN_BUILD)/top/atu_top.v)
