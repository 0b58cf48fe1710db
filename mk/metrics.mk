# DESIGN METRICS
# The bench log defaults to the one that the top's full sign-off run leaves.
METRICS_STAGE ?= 6_final
METRICS_BENCH ?= $(CURDIR)/build/signoff/cdm_top/bench/run.test=workload.log

.PHONY: metrics
metrics:
	$(PYTHON) scripts/metrics.py --stage $(METRICS_STAGE) --bench '$(METRICS_BENCH)' \
	  --build $(BUILD) --variant $(VARIANT) --out $(CURDIR)/build/metrics/$(METRICS_STAGE)
