# CMCU build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := cmcu
BUILD_DIR ?= build/$(DESIGN)
CHANNELS ?= 3
RTL_FILES ?= $(shell python3 -c 'import glob, json; d = json.load(open("design.json")); print(" ".join(sorted(f for p in d["files"] for f in glob.glob(p))))')
CPUS ?= 0-3
PIN := taskset -c $(CPUS)
YOSYS := $(PIN) yosys
OPENROAD := $(PIN) openroad -exit -no_init -threads 4
SIGNOFF ?= signoff
export BUILD_DIR RTL_FILES CHANNELS

B := $(BUILD_DIR)
SETTINGS := flow/kit.tcl flow/settings.tcl flow/layer_rc.tcl
SDC := constraints/cmcu_func.sdc constraints/cmcu_shift.sdc
KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_*.lib) \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib) \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_*.lib)

.PHONY: all synth floorplan scan power global-place stitch repair place early check-floorplan check-floorplan-selftest \
  signoff-bench ci clean-flow macro-reach macro-reach-selftest picture unit-picture fourstate fourstate-selftest FORCE

all: place

# Record a stage's inputs by content, and touch the record only when it changes. The record is written under a
# name of its own first, because the lanes of make signoff evaluate the same records at the same time.
define record_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Run lanes of make targets side by side, the targets of a lane (joined by +) one after another; print each
# target's log in order, go on past a failure, and count them in the last line
define run_lanes
	@mkdir -p $(B)/logs/steps; rm -f $(B)/logs/steps/*; \
	for lane in $(1); do \
	  ( for step in $${lane//+/ }; do \
	      if $(MAKE) --no-print-directory $$step > $(B)/logs/steps/$$step.log 2>&1; then echo passed > $(B)/logs/steps/$$step.status; \
	      else echo failed > $(B)/logs/steps/$$step.status; fi; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for lane in $(1); do \
	  for step in $${lane//+/ }; do \
	    echo "=== $$step"; cat $(B)/logs/steps/$$step.log; \
	    status=$$(cat $(B)/logs/steps/$$step.status 2>/dev/null || echo failed); \
	    echo "=== $$step $$status"; \
	    if [ "$$status" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Run one stage with its log and its time
define run_stage
	@mkdir -p $(B)/logs $(B)/reports
	@echo "stage $(1) started"
	@start=$$(date +%s); $(2) 2>&1 | tee $(B)/logs/$(1).log > /dev/null \
	  || { echo "stage $(1) failed, see $(B)/logs/$(1).log"; tail -5 $(B)/logs/$(1).log; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds s" >> $(B)/reports/times.txt; echo "stage $(1) done in $$seconds s"
endef

# 1 synthesis
$(B)/stamps/1_synth: FORCE
	$(call record_inputs,$(RTL_FILES) flow/synth.tcl flow/kit.tcl $(KIT_VIEWS),CHANNELS=$(CHANNELS) RTL_FILES=$(RTL_FILES))
$(B)/1_synth.v: $(B)/stamps/1_synth
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# 2 floorplan, 3 scan flops, 4 power grid, 5 global placement and scan stitching, 6 repair, 7 detailed placement
$(B)/stamps/2_floorplan: $(B)/1_synth.v FORCE
	$(call record_inputs,$< flow/floorplan.tcl $(SETTINGS) $(SDC))
$(B)/2_floorplan.odb: $(B)/stamps/2_floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(B)/stamps/3_scan: $(B)/2_floorplan.odb FORCE
	$(call record_inputs,$< flow/scan.tcl $(SETTINGS) $(SDC))
$(B)/3_scan.odb: $(B)/stamps/3_scan
	$(call run_stage,3_scan,$(OPENROAD) flow/scan.tcl)

$(B)/stamps/4_power: $(B)/3_scan.odb FORCE
	$(call record_inputs,$< flow/power.tcl $(SETTINGS))
$(B)/4_power.odb: $(B)/stamps/4_power
	$(call run_stage,4_power,$(OPENROAD) flow/power.tcl)

$(B)/stamps/5_global_place: $(B)/4_power.odb FORCE
	$(call record_inputs,$< flow/global_place.tcl flow/spares.tcl $(SETTINGS) $(SDC))
$(B)/5_global_place.odb: $(B)/stamps/5_global_place
	$(call run_stage,5_global_place,$(OPENROAD) flow/global_place.tcl)

$(B)/stamps/5_stitch: $(B)/5_global_place.odb FORCE
	$(call record_inputs,$< flow/scan_stitch.tcl $(SETTINGS) $(SDC))
$(B)/5_stitch.odb: $(B)/stamps/5_stitch
	$(call run_stage,5_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(B)/stamps/6_repair: $(B)/5_stitch.odb FORCE
	$(call record_inputs,$< flow/repair.tcl $(SETTINGS) $(SDC))
$(B)/6_repair.odb: $(B)/stamps/6_repair
	$(call run_stage,6_repair,$(OPENROAD) flow/repair.tcl)

$(B)/stamps/7_place: $(B)/6_repair.odb FORCE
	$(call record_inputs,$< flow/detail_place.tcl $(SETTINGS) $(SDC))
$(B)/7_place.odb: $(B)/stamps/7_place
	$(call run_stage,7_place,$(OPENROAD) flow/detail_place.tcl)

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
scan: $(B)/3_scan.odb
power: $(B)/4_power.odb
global-place: $(B)/5_global_place.odb
stitch: $(B)/5_stitch.odb
repair: $(B)/6_repair.odb
place: $(B)/7_place.odb

# Checks on the placed database
PLACED ?= $(B)/7_place.odb

early: $(PLACED)
	$(PIN) $(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED)

check-floorplan: $(PLACED)
	$(PIN) openroad -exit -no_init -python scripts/check_floorplan.py $(PLACED)

# Show the floorplan check failing on a database with one macro turned R90, one pin moved and one scan flop skipped
check-floorplan-selftest: $(PLACED)
	@mkdir -p $(B)/selftest
	$(PIN) openroad -exit -no_init -python scripts/check_floorplan.py --spoil $(PLACED) $(B)/selftest/spoiled.odb
	@if $(PIN) openroad -exit -no_init -python scripts/check_floorplan.py $(B)/selftest/spoiled.odb; then \
	  echo "FAIL: the floorplan check passed a spoiled database"; exit 1; \
	else echo "PASS: the floorplan check rejected the spoiled database"; fi

# Reach of the SRAMs' read data: pin to capture register, and for the Kalman RAMs capture register to the MAC and
# datapath registers (the band's width plus its height, so every such register lies in the band)
MACRO_CAPTURE_UM := 100
MACRO_DATAPATH_UM := 1200

macro-reach: $(PLACED)
	@mkdir -p $(B)/reports
	$(PIN) openroad -exit -no_init -python scripts/macro_reach.py $(PLACED) $(MACRO_CAPTURE_UM) $(MACRO_DATAPATH_UM) \
	  u_kalman $(B)/reports/macro_reach.txt

# Show the reach check failing with one Kalman read data register moved to the core's corner
macro-reach-selftest: $(PLACED)
	@mkdir -p $(B)/selftest
	$(PIN) openroad -exit -no_init -python scripts/macro_reach.py --spoil $(PLACED) $(B)/selftest/far_register.odb
	@if $(PIN) openroad -exit -no_init -python scripts/macro_reach.py $(B)/selftest/far_register.odb \
	  $(MACRO_CAPTURE_UM) $(MACRO_DATAPATH_UM) u_kalman; then \
	  echo "FAIL: the reach check passed a register far from its SRAM"; exit 1; \
	else echo "PASS: the reach check rejected a register far from its SRAM"; fi

# Four-state reset check, and the same check seen to fail when the resets are never applied
fourstate:
	$(PIN) scripts/fourstate.sh $(B)/fourstate

fourstate-selftest:
	@if $(PIN) scripts/fourstate.sh $(B)/fourstate-selftest +no_reset; then \
	  echo "FAIL: the four-state check passed without resets"; exit 1; \
	else echo "PASS: the four-state check failed without resets"; fi

# Layout picture of the placed database, or of another one, committed under runs/figures
PICTURE_DB ?= $(PLACED)
PICTURE_PNG ?= runs/figures/cmcu_placed.png

picture: $(PICTURE_DB)
	@mkdir -p runs/figures
	echo 'read_db $(PICTURE_DB); write_def $(B)/picture.def' > $(B)/write_def.tcl
	$(OPENROAD) $(B)/write_def.tcl
	$(PIN) klayout -zz -r scripts/layout_image.py -rd def_file=$(B)/picture.def -rd png=$(PICTURE_PNG) \
	  -rd lefs="$(filter %.lef,$(KIT_VIEWS))"

# Scan flush, clock tree report, back end, hand-off views, the full sign-off and the spare cells
include mk/scan.mk
include mk/clock.mk
include mk/backend.mk
include mk/handoff.mk
include mk/spares.mk

# The sign-off bench runs on cores of its own in CI, beside the flow (see below)
BENCH_CPUS ?= $(CPUS)
signoff-bench:
	taskset -c $(BENCH_CPUS) $(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

# Picture of the units in their own colours with the macros named, from the placed database or another one
UNIT_PICTURE_PNG ?= runs/figures/cmcu_units.png

unit-picture: $(PICTURE_DB)
	@mkdir -p $(B)/reports
	$(PIN) openroad -exit -no_init -python scripts/unit_map.py $(PICTURE_DB) $(B)/reports/unit_map.csv
	$(PIN) klayout -zz -r scripts/unit_image.py -rd units=$(B)/reports/unit_map.csv -rd png=$(UNIT_PICTURE_PNG)

# Continuous integration in two lanes side by side: the sign-off bench (on BENCH_CPUS), and the flow through placement
# with the checks of the placed database, one after another (on CPUS). Every step runs, and the last line counts them.
CI_LANES := signoff-bench \
  global-place+place+early+check-floorplan+check-floorplan-selftest+macro-reach+macro-reach-selftest+scan-flush+scan-flush-selftest

ci:
	$(call run_lanes,$(CI_LANES))

clean-flow:
	rm -rf $(B)

FORCE:
