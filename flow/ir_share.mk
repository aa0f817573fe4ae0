# IR SHARES
# Each level's sign-off reading is its own share of the drop, held to 1.5% per rail, and the
# drop through both levels is at most their sum, held to 3% (plan, section Power and IR drop).
IR_SHARE_REPORTS ?= $(BUILD)/signoff

.PHONY: ir-share ir-share-bad
ir-share:
	python3 flow/ir_share.py $(IR_SHARE_REPORTS)/atu_top_eco/report.json $(IR_SHARE_REPORTS)/atu_lookup/report.json
	python3 flow/ir_share.py $(IR_SHARE_REPORTS)/atu_top_fast/report.json $(IR_SHARE_REPORTS)/atu_lookup_fast/report.json

# A top reading of 1.9% passes a 3.0% bound on the top's reading but is over its 1.5% share.
ir-share-bad:
	if python3 flow/ir_share.py tests/cases/ir_share_top_over.json tests/cases/ir_share_partition.json; \
		then echo "FAIL the IR share check passed a top share of 1.9%"; exit 1; fi

.PHONY: deep-ir-share
deep-ir-share:
	python3 flow/ir_share.py $(IR_SHARE_REPORTS)/atu_top_deep/report.json $(IR_SHARE_REPORTS)/atu_lookup_deep/report.json
