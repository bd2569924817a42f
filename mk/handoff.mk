# Hand-off views and the full sign-off

.PHONY: views check-views check-views-selftest slack-table slack-table-selftest power-report signoff

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
V := $(B)/views
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(V)/cmcu_$(corner).lib $(V)/cmcu.$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(V)/cmcu_$(mode).sdc) $(V)/cmcu.lef $(V)/cmcu.v $(V)/cmcu_pg.v $(V)/cmcu.gds
HANDOFF_TCL := $(SETTINGS) flow/handoff.tcl

# Keep the typical SPEF, which only the finish stage writes
.PRECIOUS: $(B)/final.typ.spef

# Timing models, one corner a session
$(V)/cmcu_%.lib: $(B)/final.odb $(B)/final.%.spef flow/views.tcl $(HANDOFF_TCL) constraints/cmcu_func.sdc \
  scripts/liberty_arcs.py
	$(call run_stage,views_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)
	python3 scripts/liberty_arcs.py $(V)/work/cmcu_$*.model.lib $(V)/work/cmcu_$*.arcs $@

# Constraints of each mode, with every name resolved
$(V)/cmcu_%.sdc: $(B)/final.odb $(B)/final.slow.spef constraints/cmcu_%.sdc flow/view_sdc.tcl $(SETTINGS)
	$(call run_stage,view_sdc_$*,VIEW_MODE=$* $(OPENROAD) flow/view_sdc.tcl)

# Abstract and netlists
$(V)/cmcu.lef $(V)/cmcu.v $(V)/cmcu_pg.v &: $(B)/final.odb flow/abstract.tcl $(SETTINGS) flow/backend.tcl
	$(call run_stage,views_abstract,$(OPENROAD) flow/abstract.tcl)

# Layout and parasitics as built
$(V)/cmcu.%.spef: $(B)/final.%.spef
	@mkdir -p $(V)
	cp $< $@
$(V)/cmcu.gds: $(B)/final.gds
	@mkdir -p $(V)
	cp $< $@

views: $(VIEWS)
	@ls -l $(VIEWS)

# Compare a sample of each model's arcs with the database at its corner, and show the comparison failing on a copy
# of the slow model with the setup of bb_in[0] moved by 0.2 ns
check-views: $(foreach corner,$(VIEW_CORNERS),$(V)/cmcu_$(corner).lib)
	$(PIN) scripts/check_views.sh $(V) $(VIEW_CORNERS)

VIEW_SELFTEST := $(B)/selftest/views

check-views-selftest: $(V)/cmcu_slow.lib
	@test -f $(B)/reports/check_views_slow.txt || { echo "FAIL: run make check-views first"; exit 1; }
	@mkdir -p $(VIEW_SELFTEST)
	python3 scripts/spoil_liberty.py $(V)/cmcu_slow.lib 'bb_in[0]' mclk setup_rising rise_constraint 0.2 \
	  $(VIEW_SELFTEST)/cmcu_slow.lib
	@if python3 scripts/check_views.py $(VIEW_SELFTEST)/cmcu_slow.lib $(B)/reports/check_views_slow.txt \
	    > $(VIEW_SELFTEST)/check.log; then \
	  echo "FAIL: the view check passed a model with a changed arc"; exit 1; \
	elif ! grep -q '^  setup bb_in\[0\] rise from mclk .* MISS$$' $(VIEW_SELFTEST)/check.log; then \
	  echo "FAIL: the view check failed without naming the changed arc"; exit 1; \
	else grep 'MISS' $(VIEW_SELFTEST)/check.log; echo "PASS: the view check rejected the changed arc"; fi

# Worst slack for each pair of clocks and port group in both modes at every extracted corner, and the crossing skew.
# The self-test cuts the mclk_d2 to mclk paths by a false path and expects the table to name that pair.
SLACK_TABLE := $(B)/reports/slack_table.txt
SLACK_SELFTEST := $(B)/selftest/slack

slack-table: $(B)/final.odb $(B)/final.slow.spef $(B)/final.fast.spef
	$(PIN) scripts/slack_table.sh $(SLACK_TABLE)

slack-table-selftest: $(B)/final.odb $(B)/final.slow.spef
	@mkdir -p $(SLACK_SELFTEST)
	echo 'set_false_path -from [get_clocks mclk_d2] -to [get_clocks mclk]' > $(SLACK_SELFTEST)/cut.sdc
	@if SLACK_MODES=func SLACK_CORNERS=slow SLACK_EXTRA_SDC=$(SLACK_SELFTEST)/cut.sdc $(PIN) \
	    scripts/slack_table.sh $(SLACK_SELFTEST)/slack_table.txt; then \
	  echo "FAIL: the slack table passed with the mclk_d2 to mclk paths cut"; exit 1; \
	elif ! grep -q 'MISS: mclk_d2 to mclk (registers)' $(SLACK_SELFTEST)/slack_table.txt; then \
	  echo "FAIL: the slack table failed without naming mclk_d2 to mclk"; exit 1; \
	else grep 'MISS' $(SLACK_SELFTEST)/slack_table.txt; echo "PASS: the slack table named the cut pair"; fi

# Every check of the sign-off command and, beside it, the project's own: the view check, the slack table, the scan
# flush of the routed netlist, the four-state reset run and the clock report with the routed parasitics. Each runs,
# and the last line counts them.
SIGNOFF_JOBS ?= 4
SIGNOFF_LANES := signoff-run check-views+check-views-selftest slack-table+slack-table-selftest \
  scan-flush-routed+fourstate+clock-report-routed spare-report+spare-report-selftest

signoff-run: $(B)/final.gds
	$(PIN) $(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --record

scan-flush-routed: $(B)/final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(B)/final.v

clock-report-routed: $(B)/final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(B)/final.odb CLOCK_SPEF_SLOW=$(B)/final.slow.spef \
	  CLOCK_SPEF_FAST=$(B)/final.fast.spef

signoff: $(B)/final.gds $(B)/final.typ.spef
	$(call run_lanes,$(SIGNOFF_LANES))

# Power at the typical corner with the stated input activity
POWER_REPORT := $(B)/reports/power_typ.txt

power-report: $(B)/final.odb $(B)/final.typ.spef
	@mkdir -p $(B)/reports
	POWER_OUT=$(POWER_REPORT) $(OPENROAD) scripts/power_report.tcl
	@cat $(POWER_REPORT)
