# CMCU back end

BACKEND_CPUS ?= 4-11
BACKEND_THREADS ?= 8
BACKEND_OPENROAD := taskset -c $(BACKEND_CPUS) openroad -exit -no_init -threads $(BACKEND_THREADS)
BACKEND_KLAYOUT := taskset -c $(BACKEND_CPUS) klayout
export BACKEND_THREADS

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
STREAM_LEFS := $(filter %.lef,$(KIT_VIEWS))
STREAM_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds)
STREAM_TECH := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map

.PHONY: cts global-route detail-route eco finish gds

# 8 clock tree, 9 global routing, 10 detailed routing
$(B)/stamps/8_cts: $(B)/7_place.odb FORCE
	$(call record_inputs,$< flow/cts.tcl $(SETTINGS) flow/backend.tcl $(SDC))
$(B)/8_cts.odb: $(B)/stamps/8_cts
	$(call run_stage,8_cts,$(BACKEND_OPENROAD) flow/cts.tcl)

$(B)/stamps/9_global_route: $(B)/8_cts.odb FORCE
	$(call record_inputs,$< flow/global_route.tcl $(SETTINGS) flow/backend.tcl $(SDC))
$(B)/9_global_route.odb: $(B)/stamps/9_global_route
	$(call run_stage,9_global_route,$(BACKEND_OPENROAD) flow/global_route.tcl)

$(B)/stamps/10_detail_route: $(B)/9_global_route.odb FORCE
	$(call record_inputs,$< flow/detail_route.tcl $(SETTINGS) flow/backend.tcl $(SDC) $(RCX_RULES))
$(B)/10_detail_route.odb: $(B)/stamps/10_detail_route
	$(call run_stage,10_detail_route,$(BACKEND_OPENROAD) flow/detail_route.tcl)

# 10 ECO on the routed database: a functional pass, a hold pass in the shift mode, and a second functional pass for
# what the first two leave (the incremental route of a pass changes wires next to the ones it was given, and the
# shift pass adds buffers). Each pass that has nothing to repair hands its input on. A pass that repairs reroutes
# the whole block incrementally (about 35 minutes on 8 threads at this size).
# The incremental route also reroutes clock nets in place next to the nets it was given, and run r12 found such nets
# left open with no routing violation. So each pass lists the nets that its extraction finds open, and up to two
# mending passes route those nets again whole; the second stops if any is still open. A mending pass with nothing
# listed ends at once.
ECO_PASS = $(BACKEND_OPENROAD) flow/eco.tcl
# $(1) name, $(2) mode, $(3) repairs, $(4) input, $(5) output
define eco_pass
	$(call run_stage,$(1),ECO_MODE=$(2) ECO_REPAIRS="$(3)" ECO_INPUT=$(4) ECO_OUTPUT=$(5) $(ECO_PASS))
	$(call run_stage,$(1)_mend_1,ECO_MODE=$(2) ECO_REPAIRS= ECO_INPUT=$(5) ECO_OUTPUT=$(5) ECO_RECORD=$(5)_mend_1 \
	  ECO_REROUTE_FILE=$(B)/reports/$(5)_open_nets.txt $(ECO_PASS))
	$(call run_stage,$(1)_mend_2,ECO_MODE=$(2) ECO_REPAIRS= ECO_INPUT=$(5) ECO_OUTPUT=$(5) ECO_RECORD=$(5)_mend_2 \
	  ECO_REROUTE_FILE=$(B)/reports/$(5)_open_nets.txt ECO_STOP_ON_OPEN=1 $(ECO_PASS))
endef
$(B)/stamps/10_eco: $(B)/10_detail_route.odb FORCE
	$(call record_inputs,$< $(foreach corner,slow typ fast,$(B)/10_detail_route.$(corner).spef) flow/eco.tcl \
	  flow/eco_report.tcl $(SETTINGS) flow/backend.tcl $(SDC) $(RCX_RULES))
$(B)/10_eco.odb: $(B)/stamps/10_eco
	$(call run_stage,10_eco_shift_before,ECO_MODE=shift ECO_INPUT=10_detail_route $(BACKEND_OPENROAD) flow/eco_report.tcl)
	$(call eco_pass,10_eco_1,func,design setup hold,10_detail_route,10_eco_1)
	$(call eco_pass,10_eco_2,shift,hold,10_eco_1,10_eco_2)
	$(call eco_pass,10_eco_3,func,design setup hold,10_eco_2,10_eco)
	$(call run_stage,10_eco_report,ECO_MODE=shift ECO_INPUT=10_eco $(BACKEND_OPENROAD) flow/eco_report.tcl)

# 11 fill, extraction, final views and the GDS
$(B)/stamps/11_finish: $(B)/10_eco.odb FORCE
	$(call record_inputs,$< flow/finish.tcl $(SETTINGS) flow/backend.tcl $(SDC) $(RCX_RULES))
$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.slow.spef $(B)/final.typ.spef $(B)/final.fast.spef &: $(B)/stamps/11_finish
	$(call run_stage,11_finish,$(BACKEND_OPENROAD) flow/finish.tcl)

$(B)/stamps/11_gds: $(B)/final.def FORCE
	$(call record_inputs,$< scripts/stream_gds.py $(STREAM_LEFS) $(STREAM_GDS) $(STREAM_TECH))
$(B)/final.gds: $(B)/stamps/11_gds
	$(call run_stage,11_gds,$(BACKEND_KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(B)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)")

cts: $(B)/8_cts.odb
global-route: $(B)/9_global_route.odb
detail-route: $(B)/10_detail_route.odb
eco: $(B)/10_eco.odb
finish: $(B)/final.odb
gds: $(B)/final.gds
