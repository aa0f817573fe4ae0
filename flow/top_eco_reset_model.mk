# PROTOCOL MODELS OF 1.5
# Outside CI, as for 1.1. The crossing model of the copy carries a pending command through an
# APB reset and checks that every command the core takes ends finished or aborted.
.PHONY: carry-model
carry-model: $(CARRY_SRC)/applied
	bash $(CARRY_SRC)/model/run_models.sh
