# Power report from sign-off's own runs

# Sign-off measures power and static drop on its workload run at every level. This report only
# splits its figures by level and threshold, which sign-off does not print, and judges nothing.
# Sign-off adds the limits' macro estimates and each partition's own run to the instances'
# Liberty power, so the report adds them too, and stops where the parts miss the total.
POWER_REPORT_DIR ?= $(BUILD)/power
POWER_LABEL ?= $(or $(GRADE),850)
POWER_PARTITION_RUN ?= build/signoff/link_port$(grade_suffix)
POWER_TOP_RUN ?= build/signoff/torus_router$(grade_suffix)

.PHONY: power-report power-report-selftest

# Split the two levels' sign-off power
power-report:
	@mkdir -p $(POWER_REPORT_DIR)
	python3 scripts/power_report.py --label $(POWER_LABEL) --partition $(POWER_PARTITION_RUN) --top $(POWER_TOP_RUN) \
	  --partition-limits signoff/link_port$(grade_suffix).limits.toml \
	  --top-limits signoff/torus_router$(grade_suffix).limits.toml | tee $(POWER_REPORT_DIR)/report.txt

# The report must stop where a sign-off run left no power table
power-report-selftest:
	$(call expect_failure,power_report,python3 scripts/power_report.py --label selftest \
	  --partition tests/cases/power_report_no_table/partition --top tests/cases/power_report_no_table/top \
	  --partition-limits signoff/link_port.limits.toml --top-limits signoff/torus_router.limits.toml,FAIL tests/cases/power_report_no_table/partition/power/instances.tsv is missing)
