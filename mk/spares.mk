# Spare cells

SPARE_DB ?= $(B)/final.odb
SPARE_USED ?=
SPARE_SELFTEST := $(B)/selftest/spares
export SPARE_USED

.PHONY: spare-report spare-report-selftest

# List the spare cells by type and region, and check that each is unused, tied and kept from repair
spare-report: $(SPARE_DB)
	@mkdir -p $(B)/reports
	SPARE_DB=$(SPARE_DB) SPARE_OUT=$(B)/reports/spare_report.txt $(OPENROAD) scripts/spare_report.tcl

# Show the report failing on the power grid database, which has no spares, and on a spare whose output drives one
# of its own inputs
spare-report-selftest: $(B)/4_power.odb $(SPARE_DB)
	@mkdir -p $(SPARE_SELFTEST)
	@if SPARE_DB=$(B)/4_power.odb SPARE_OUT=$(SPARE_SELFTEST)/none.txt $(OPENROAD) scripts/spare_report.tcl \
	    > $(SPARE_SELFTEST)/none.log 2>&1; then \
	  echo "FAIL: the spare report passed a database without spares"; exit 1; \
	elif ! grep -q '^SPARE REPORT FAIL: found$$' $(SPARE_SELFTEST)/none.txt; then \
	  echo "FAIL: the spare report failed without naming the missing spares"; exit 1; \
	else echo "PASS: the spare report rejected the database without spares"; fi
	@if SPARE_DB=$(SPARE_DB) SPARE_OUT=$(SPARE_SELFTEST)/spoiled.txt SPARE_SPOIL=1 $(OPENROAD) \
	    scripts/spare_report.tcl > $(SPARE_SELFTEST)/spoiled.log 2>&1; then \
	  echo "FAIL: the spare report passed a spare with a connected output"; exit 1; \
	elif ! grep -q ' drives net spoiled_net$$' $(SPARE_SELFTEST)/spoiled.txt || \
	    ! grep -q ' is not tied (on net spoiled_net)$$' $(SPARE_SELFTEST)/spoiled.txt; then \
	  echo "FAIL: the spare report failed without naming the spoiled output and input"; exit 1; \
	else grep '^    ' $(SPARE_SELFTEST)/spoiled.txt; echo "PASS: the spare report rejected the spoiled spare"; fi
