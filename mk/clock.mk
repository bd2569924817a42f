# Clock tree report

CLOCK_DB ?= $(B)/8_cts.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
export CLOCK_SPEF_SLOW CLOCK_SPEF_FAST

.PHONY: clock-report clock-report-selftest

# Insertion delay, skew, SRAM clock lead, forwarded clocks and utilization, one session for each corner
clock-report: $(CLOCK_DB)
	$(PIN) scripts/clock_report.sh $(CLOCK_DB)

# Show the clock report failing on the placed database, which has no tree, and on the clock tree database with the
# mclk insertion limit cut to 0.1 ns
CLOCK_SELFTEST := $(B)/selftest/clock

clock-report-selftest: $(PLACED) $(CLOCK_DB)
	@if BUILD_DIR=$(CLOCK_SELFTEST)/placed CLOCK_SPEF_SLOW= CLOCK_SPEF_FAST= $(PIN) scripts/clock_report.sh $(PLACED); then \
	  echo "FAIL: the clock report passed a database without a clock tree"; exit 1; \
	elif ! grep -q "MISS (no tree)" $(CLOCK_SELFTEST)/placed/reports/clock_report.txt; then \
	  echo "FAIL: the clock report failed without naming the missing tree"; exit 1; \
	else echo "PASS: the clock report rejected the database without a clock tree"; fi
	@if BUILD_DIR=$(CLOCK_SELFTEST)/tight CLOCK_INSERTION_NS=0.1 $(PIN) scripts/clock_report.sh $(CLOCK_DB); then \
	  echo "FAIL: the clock report passed an mclk insertion limit of 0.1 ns"; exit 1; \
	elif ! grep -Eq '^  mclk +mclk .* 0\.1 +MISS$$' $(CLOCK_SELFTEST)/tight/reports/clock_report.txt; then \
	  echo "FAIL: the clock report failed without naming the mclk insertion delay"; exit 1; \
	else echo "PASS: the clock report rejected an mclk insertion limit of 0.1 ns"; fi
