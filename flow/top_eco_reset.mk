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

$(CARRY_SRC)/inputs.sum: $(ECO_SRC)/applied $(CARRY_PATCHES) FORCE
	$(call update_sum,)

$(CARRY_SRC)/applied: $(CARRY_SRC)/inputs.sum
	rm -rf $(CARRY_SRC)/rtl $(CARRY_SRC)/tb $(CARRY_SRC)/model
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(CARRY_SRC)/
	for patch in $(CARRY_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(CARRY_SRC) < $$patch || exit 1; \
	done
	cp $< $@

$(CARRY_RTL): $(CARRY_SRC)/applied ;

deep-carry-src: deep-eco-src-all
	$(MAKE) $(DEEP_CARRY_SRC)/applied

$(DEEP_CARRY_SRC)/inputs.sum: $(DEEP_ECO_SRC)/applied $(CARRY_PATCHES) FORCE
	$(call update_sum,)

$(DEEP_CARRY_SRC)/applied: $(DEEP_CARRY_SRC)/inputs.sum
	rm -rf $(DEEP_CARRY_SRC)/rtl $(DEEP_CARRY_SRC)/tb $(DEEP_CARRY_SRC)/model
	cp -r $(DEEP_ECO_SRC)/rtl $(DEEP_ECO_SRC)/tb $(DEEP_ECO_SRC)/model $(DEEP_CARRY_SRC)/
	for patch in $(CARRY_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(DEEP_CARRY_SRC) < $$patch || exit 1; \
	done
	cp $< $@

$(DEEP_CARRY_RTL): $(DEEP_CARRY_SRC)/applied ;
