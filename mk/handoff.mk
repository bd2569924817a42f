# Hand-off views and the full sign-off

.PHONY: views signoff

# Timing models one corner a session, then the abstract, netlist and constraints
$(B)/views/cmcu_slow.lib $(B)/views/cmcu.lef &: $(B)/final.odb $(B)/final.slow.spef flow/views.tcl
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl
$(B)/views/cmcu_fast.lib: $(B)/final.odb $(B)/final.fast.spef flow/views.tcl
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl

views: $(B)/views/cmcu_slow.lib $(B)/views/cmcu_fast.lib $(B)/final.gds
	cp $(B)/final.gds $(B)/final.slow.spef $(B)/final.fast.spef $(B)/views/
	@ls -l $(B)/views

# Every check of the sign-off command, then the project's own: scan flush of the routed netlist, four-state reset
# run and the clock report with the routed parasitics. Each runs, and the last line counts them.
SIGNOFF_JOBS ?= 4
SIGNOFF_STEPS := signoff-run scan-flush-routed fourstate clock-report-routed

signoff-run: $(B)/final.gds
	$(PIN) $(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --record

scan-flush-routed: $(B)/final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(B)/final.v

clock-report-routed: $(B)/final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(B)/final.odb CLOCK_SPEF_SLOW=$(B)/final.slow.spef \
	  CLOCK_SPEF_FAST=$(B)/final.fast.spef

signoff: $(B)/final.gds
	$(call run_steps,$(SIGNOFF_STEPS))
