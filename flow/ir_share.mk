# IR SHARES
# The top's sign-off reading is the total drop of both levels. Its own share, the reading less
# the partition's, is held to 1.5% per rail (plan, section Power and IR drop).
IR_SHARE_REPORTS ?= $(BUILD)/signoff

.PHONY: ir-share ir-share-bad
ir-share:
	python3 flow/ir_share.py $(IR_SHARE_REPORTS)/atu_top/report.json $(IR_SHARE_REPORTS)/atu_lookup/report.json
	python3 flow/ir_share.py $(IR_SHARE_REPORTS)/atu_top_eco/report.json $(IR_SHARE_REPORTS)/atu_lookup/report.json
	python3 flow/ir_share.py $(IR_SHARE_REPORTS)/atu_top_fast/report.json $(IR_SHARE_REPORTS)/atu_lookup_fast/report.json

ir-share-bad:
	if python3 flow/ir_share.py tests/cases/ir_share_top_over.json tests/cases/ir_share_partition.json; \
		then echo "FAIL the IR share check passed a top share of 2.4%"; exit 1; fi
