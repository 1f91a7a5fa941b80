# Urchin-BGS physical flow
#
#   make synth LEVEL=bgs_tile        synthesis (Yosys)
#   make floorplan | pdn | place     later stages, each on the one before
#   make check-floorplan             floorplan and scan targets on the placed level
#   make check-floorplan-selftest    the same check on bad inputs, which must fail
#   make ci-flow                     the tile through global placement, for CI
#
# LEVEL is bgs_tile or bgs_splat_slice, LANES is 1 or 2 (tile lanes).
# Every stage reruns only when the content of its inputs changes.

LEVEL ?= bgs_tile
LANES ?= 1
RTL ?= rtl

ifeq ($(LANES),1)
OUT := build/$(LEVEL)
else
OUT := build/$(LEVEL)_l$(LANES)
endif

SETTINGS := flow/$(LEVEL).tcl
RTL_FOLDER := $(shell sed -n 's/^set rtl_folder //p' $(SETTINGS))
MACROS := $(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' $(SETTINGS))
RTL_FILES := $(wildcard $(RTL)/common/*.sv) $(wildcard $(RTL)/$(RTL_FOLDER)/*.sv)
SDC ?= constraints/$(LEVEL).sdc constraints/$(LEVEL)_scan.sdc
LIB := build/asap7/lib
PLATFORM := $(FLOW_HOME)/platforms/asap7

# Results repeat exactly only at the same thread count, so each level has
# its own: the tile and the unit run side by side in 10 cores.
THREADS_bgs_tile := 6
THREADS_bgs_splat_slice := 4
THREADS ?= $(or $(THREADS_$(LEVEL)),8)
ENV := FLOW_THREADS=$(THREADS) FLOW_ROOT=$(CURDIR) FLOW_RTL=$(abspath $(RTL)) FLOW_OUT=$(CURDIR)/$(OUT) \
  FLOW_LIB_DIR=$(CURDIR)/$(LIB) FLOW_SDC="$(abspath $(SDC))" LEVEL=$(LEVEL) LANES=$(LANES)
TOOLS := 'yosys=$(shell yosys -V)' 'openroad=$(shell openroad -version 2>/dev/null)'
COMMON := flow/platform.tcl $(SETTINGS) $(TOOLS)
OPENROAD_COMMON := $(COMMON) flow/views.tcl flow/checks.tcl flow/pins.tcl
BACKEND := flow/level.tcl flow/backend/platform.tcl flow/backend/$(LEVEL).tcl flow/backend/clock_balance.tcl
STAMP := flow/stamp.sh
CHECK_DB ?= $(OUT)/4_place.odb

# a failing stage shows the end of its log
run = $(ENV) $(1) > $(OUT)/$(2).log 2>&1 || (tail -n 40 $(OUT)/$(2).log; false)
openroad = $(call run,openroad -no_init -exit flow/$(1).tcl,$(2))

# a stage that fails leaves no output behind
.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn place cts grt route repair fix final check-floorplan check-floorplan-selftest ci-flow FORCE

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb $(OUT)/4_place.checked
cts: $(OUT)/5_1_cts.odb
grt: $(OUT)/5_2_grt.odb
route: $(OUT)/5_3_route.odb
repair: $(OUT)/5_4_repair.odb
fix: $(OUT)/5_6_fix.odb
final: $(OUT)/6_final.gds $(OUT)/6_final.png

# run-time copy of the kit's Liberty, unpacked
$(LIB)/.unpacked:
	mkdir -p $(LIB)
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SF][SF]_nldm_2*.lib*; do \
	  zcat -f $$file > $(LIB)/$$(basename $$file .gz); \
	done
	touch $@

# The partition stages. The top has its own, in flow/top.mk.
ifneq ($(LEVEL),urchin_bgs)

# input stamps
$(OUT)/1_synth.hash: FORCE
	@$(STAMP) $@ flow/synth.tcl $(COMMON) $(RTL_FILES) LANES=$(LANES)

$(OUT)/2_floorplan.hash: $(OUT)/1_synth.hash FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl $(OPENROAD_COMMON) $(SDC)

$(OUT)/3_pdn.hash: $(OUT)/2_floorplan.hash FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(OPENROAD_COMMON)

$(OUT)/4_place.hash: $(OUT)/3_pdn.hash FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/image.py $(OPENROAD_COMMON) $(SDC)

$(OUT)/5_1_cts.hash: $(OUT)/4_place.hash FORCE
	@$(STAMP) $@ $< flow/cts.tcl $(BACKEND) $(OPENROAD_COMMON) $(SDC)

$(OUT)/5_2_grt.hash: $(OUT)/5_1_cts.hash FORCE
	@$(STAMP) $@ $< flow/grt.tcl $(BACKEND) $(OPENROAD_COMMON) $(SDC)

$(OUT)/5_3_route.hash: $(OUT)/5_2_grt.hash FORCE
	@$(STAMP) $@ $< flow/route.tcl $(BACKEND) $(OPENROAD_COMMON)

$(OUT)/5_4_repair.hash: $(OUT)/5_3_route.hash FORCE
	@$(STAMP) $@ $< flow/repair.tcl flow/reroute.tcl flow/extract.tcl $(BACKEND) $(OPENROAD_COMMON) $(SDC)

$(OUT)/5_5_fix.hash: $(OUT)/5_4_repair.hash FORCE
	@$(STAMP) $@ $< flow/fix.tcl flow/reroute.tcl flow/extract.tcl $(BACKEND) $(OPENROAD_COMMON) $(SDC)

$(OUT)/5_6_fix.hash: $(OUT)/5_5_fix.hash FORCE
	@$(STAMP) $@ $< flow/fix.tcl flow/reroute.tcl flow/extract.tcl $(BACKEND) $(OPENROAD_COMMON) $(SDC)

$(OUT)/6_final.hash: $(OUT)/5_6_fix.hash FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/gds.py flow/image.py $(BACKEND) $(OPENROAD_COMMON) $(SDC)

$(OUT)/check.hash: FORCE
	@$(STAMP) $@ flow/check_floorplan.tcl flow/wire_layers.tcl $(OPENROAD_COMMON)

# stages
$(OUT)/1_synth.v: $(OUT)/1_synth.hash $(LIB)/.unpacked
	$(call run,yosys -c flow/synth.tcl,1_synth)
	cat $(OUT)/1_synth.rpt

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.hash $(OUT)/1_synth.v
	$(call openroad,floorplan,2_floorplan)
	cat $(OUT)/2_floorplan.rpt

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.hash $(OUT)/2_floorplan.odb
	$(call openroad,pdn,3_pdn)
	cat $(OUT)/3_pdn.rpt

$(OUT)/4_place.odb: $(OUT)/4_place.hash $(OUT)/3_pdn.odb
	$(call openroad,place,4_place)
	cat $(OUT)/4_place.rpt

$(OUT)/5_1_cts.odb: $(OUT)/5_1_cts.hash $(OUT)/4_place.odb
	$(call openroad,cts,5_1_cts)

$(OUT)/5_2_grt.odb: $(OUT)/5_2_grt.hash $(OUT)/5_1_cts.odb
	$(call openroad,grt,5_2_grt)

$(OUT)/5_3_route.odb: $(OUT)/5_3_route.hash $(OUT)/5_2_grt.odb
	$(call openroad,route,5_3_route)

$(OUT)/5_3_route.spef: $(OUT)/5_3_route.odb
	$(call run,FLOW_DB=$(OUT)/5_3_route.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_3_extract)

$(OUT)/5_4_repair.odb: $(OUT)/5_4_repair.hash $(OUT)/5_3_route.odb $(OUT)/5_3_route.spef
	$(call openroad,repair,5_4_repair)

$(OUT)/5_4_repair.spef: $(OUT)/5_4_repair.odb
	$(call run,FLOW_DB=$(OUT)/5_4_repair.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_4_extract)

# two rounds of the fix stage, each on the one before and its extraction
$(OUT)/5_5_fix.odb: $(OUT)/5_5_fix.hash $(OUT)/5_4_repair.odb $(OUT)/5_4_repair.spef
	$(call run,FLOW_FIX_FROM=5_4_repair FLOW_FIX_TO=5_5_fix openroad -no_init -exit flow/fix.tcl,5_5_fix)

$(OUT)/5_5_fix.spef: $(OUT)/5_5_fix.odb
	$(call run,FLOW_DB=$(OUT)/5_5_fix.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_5_extract)

$(OUT)/5_6_fix.odb: $(OUT)/5_6_fix.hash $(OUT)/5_5_fix.odb $(OUT)/5_5_fix.spef
	$(call run,FLOW_FIX_FROM=5_5_fix FLOW_FIX_TO=5_6_fix openroad -no_init -exit flow/fix.tcl,5_6_fix)

# Final database, netlist, parasitics, GDS and picture. The SRAMs have no
# layout in the kit, so their cells stay empty in the GDS.
$(OUT)/6_final.odb: $(OUT)/6_final.hash $(OUT)/5_6_fix.odb
	$(call openroad,finish,6_final)

$(OUT)/6_final.gds: $(OUT)/6_final.odb
	$(call run,$(PYTHON_EXE) flow/gds.py $(PLATFORM)/KLayout/asap7.lyt $(OUT)/6_final.def $@ $(LEVEL) \
	  "$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach master,$(MACROS),$(PLATFORM)/lef/$(master).lef)" \
	  "$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" "fake",6_final_gds)

$(OUT)/6_final.png: $(OUT)/6_final.odb
	$(call run,$(PYTHON_EXE) flow/image.py $(OUT)/6_final.def $@ $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach master,$(MACROS),$(PLATFORM)/lef/$(master).lef),6_final_png)

$(OUT)/4_place.checked: $(OUT)/check.hash $(OUT)/4_place.odb
	$(call run,FLOW_DB=$(OUT)/4_place.odb openroad -no_init -exit flow/check_floorplan.tcl,4_place_check)
	grep -E '^(PASS|FAIL|utilization)' $(OUT)/4_place_check.log
	touch $@

check-floorplan: $(CHECK_DB)
	$(call run,FLOW_DB=$(CHECK_DB) openroad -no_init -exit flow/check_floorplan.tcl,check_floorplan)
	grep -E '^(PASS|FAIL|utilization)' $(OUT)/check_floorplan.log

# Each bad input must make the check fail: a pin group moved to another
# edge, and a macro turned a quarter.
check-floorplan-selftest: $(CHECK_DB)
	! $(ENV) FLOW_DB=$(CHECK_DB) FLOW_SETTINGS_OVERRIDE=$(CURDIR)/flow/selftest/pin_side.tcl \
	  openroad -no_init -exit flow/check_floorplan.tcl > $(OUT)/selftest_pin_side.log 2>&1
	grep '^FAIL pins' $(OUT)/selftest_pin_side.log
	$(ENV) FLOW_DB=$(CHECK_DB) FLOW_BAD_DB=$(OUT)/selftest_rotated.odb \
	  openroad -no_init -exit flow/selftest/rotate_macro.tcl > $(OUT)/selftest_rotate.log 2>&1
	! $(ENV) FLOW_DB=$(OUT)/selftest_rotated.odb \
	  openroad -no_init -exit flow/check_floorplan.tcl > $(OUT)/selftest_rotated.log 2>&1
	grep '^FAIL macros' $(OUT)/selftest_rotated.log
	$(ENV) FLOW_DB=$(CHECK_DB) FLOW_BAD_DB=$(OUT)/selftest_crowded.odb \
	  openroad -no_init -exit flow/selftest/crowd_eco.tcl > $(OUT)/selftest_crowd.log 2>&1
	! $(ENV) FLOW_DB=$(OUT)/selftest_crowded.odb \
	  openroad -no_init -exit flow/check_floorplan.tcl > $(OUT)/selftest_crowded.log 2>&1
	grep '^FAIL eco_region: cells other than fill' $(OUT)/selftest_crowded.log
	@echo "check-floorplan-selftest: the three bad inputs fail the check"

endif

# CI: the tile through global placement, its floorplan check and the self-test
ci-flow:
	$(MAKE) LEVEL=bgs_tile LANES=1 build/bgs_tile/4_1_global.checked
	$(MAKE) LEVEL=bgs_tile LANES=1 CHECK_DB=build/bgs_tile/4_1_global.odb check-floorplan-selftest

$(OUT)/4_1_global.odb: $(OUT)/4_place.hash $(OUT)/3_pdn.odb
	$(call run,FLOW_STOP=global openroad -no_init -exit flow/place.tcl,4_1_global)

$(OUT)/4_1_global.checked: $(OUT)/check.hash $(OUT)/4_1_global.odb
	$(call run,FLOW_DB=$(OUT)/4_1_global.odb openroad -no_init -exit flow/check_floorplan.tcl,4_1_global_check)
	grep -E '^(PASS|FAIL|utilization)' $(OUT)/4_1_global_check.log
	touch $@

# top level (urchin_bgs) and partition views
include flow/top.mk

# hand-off views of every level and revision
include flow/handoff.mk

# sign-off and our own checks
include flow/checks.mk
include flow/signoff.mk
include flow/flat.mk
include flow/eco.mk
include flow/eco_full.mk
include flow/gds_layers.mk
include tests/reset_x.mk
include tests/scan.mk
include tests/splat.mk
include tests/equivalence.mk

# continuous integration
include tests/ci.mk
