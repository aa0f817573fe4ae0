# BENCH RUNS OF RELEASE 1.5
# The patched bench on both carried-command copies: the pop carried through an APB reset and the
# core reset inside an APB reset while an insert or a pop is carried, each under two seeds, and the
# reset and fault log runs that the change touches. The bad case runs the carried pop on the 1.1
# and 1.4 RTL, where it must fail on its own checks alone, and is kept short for CI.
CARRY_BENCH := $(CARRY_BUILD)/bench
DEEP_CARRY_BENCH := $(DEEP_CARRY_BUILD)/bench
CARRY_BENCH_RUNS := reset_apb_pop:1 reset_apb_pop:2 reset_apb_core:1 reset_apb_core:2 reset_apb:1 reset_core:1 \
	reset_both:1 fault_log:1

# Each run passes on a zero exit and a last line of BENCH PASS. Every run goes ahead whatever the
# runs before it gave, and its verdict is kept in the folder's summary.
# Arguments: log folder, bench folder, RTL, defines.
define carry_bench_runs
	@mkdir -p $(1); rm -f $(1)/summary.txt; \
	for run in $(CARRY_BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run#*:}; log=$(1)/$${test}_$$seed.log; start=$$SECONDS; \
		$(C6_SIM) +incdir+$(2) $(SCAN_MODELS) $(3) $(2)/atu_top_tb.sv $(4) +test=$$test +seed=$$seed > $$log 2>&1; \
		result=$$?; \
		if [ $$result -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS'; then verdict=PASS; else verdict=FAIL; fi; \
		echo "$$verdict $$log ($$((SECONDS - start)) s): $$(grep -E '^BENCH (PASS|FAIL [0-9]+ checks)' $$log | tail -1)" \
			| tee -a $(1)/summary.txt; \
	done
endef

# The run must fail, and every failed check must be one of the test's own, whose messages begin
# with "carried pop".
# Arguments: log, bench folder, RTL, defines.
define carry_bench_bad
	@mkdir -p $(dir $(1))
	$(C6_SIM) +incdir+$(2) $(SCAN_MODELS) $(3) $(2)/atu_top_tb.sv $(4) +test=reset_apb_pop +seed=1 > $(1) 2>&1; status=$$?; \
		grep -m2 '^BENCH FAIL' $(1); \
		if [ $$status -eq 0 ]; then echo "FAIL the 1.5 bench passed the released RTL"; exit 1; fi; \
		if grep '^BENCH FAIL' $(1) | grep -v -e '^BENCH FAIL carried pop' -e 'checks failed, first: carried pop'; \
			then echo "FAIL the released RTL failed other checks than the carried pop's"; exit 1; fi; \
		grep -q '^BENCH FAIL carried pop' $(1) || { echo "FAIL the released RTL failed, but not on a carried pop check"; exit 1; }
endef

.PHONY: carry-bench carry-bench-bad
carry-bench: carry-src deep-carry-src $$(SCAN_CELLS)
	$(call carry_bench_runs,$(CARRY_BENCH),$(CARRY_SRC)/tb,$(CARRY_RTL),)
	$(call carry_bench_runs,$(DEEP_CARRY_BENCH),$(DEEP_CARRY_SRC)/tb,$(DEEP_CARRY_RTL),+define+$(DEEP_DEFINES))
	@passed=$$(cat $(CARRY_BENCH)/summary.txt $(DEEP_CARRY_BENCH)/summary.txt | grep -c '^PASS'); \
		total=$$((2 * $(words $(CARRY_BENCH_RUNS)))); \
		echo "$$passed of $$total bench runs passed"; [ $$passed -eq $$total ]

carry-bench-bad: carry-src deep-carry-src $$(SCAN_CELLS)
	$(call carry_bench_bad,$(CARRY_BENCH)/reset_apb_pop_1.1.log,$(CARRY_SRC)/tb,$(ECO_RTL),)
	$(call carry_bench_bad,$(DEEP_CARRY_BENCH)/reset_apb_pop_1.4.log,$(DEEP_CARRY_SRC)/tb,$(DEEP_ECO_RTL),+define+$(DEEP_DEFINES))
