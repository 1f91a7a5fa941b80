# Revision full as a metal-only ECO on the routed round tile
#
#   make rtl-full                      build/rtl_full (flow/eco.mk)
#   make eco-full                      the change of build/bgs_tile_round/6_final.odb into build/bgs_tile_full
#   make check-full-cone               the full tile's target logic against the full rule, at every input value
#   make check-full-cone-selftest      the round tile held to the full rule and the full tile to round's, which must fail
#
# The round tile is only read here. check-eco (flow/eco.mk) holds the result
# to the metal-only targets.

FULL_OUT := build/bgs_tile_full
FULL_START := $(ECO_OUT)/6_final.odb
FULL_RTL_FILES := $(ECO_RTL) $(FULL_PATCH)
FULL_ENV := FLOW_THREADS=$(ECO_THREADS) FLOW_ROOT=$(CURDIR) FLOW_RTL=$(abspath $(FULL_RTL)) \
  FLOW_OUT=$(abspath $(FULL_OUT)) FLOW_LIB_DIR=$(CURDIR)/$(LIB) FLOW_SDC="$(abspath $(ECO_SDC))" \
  LEVEL=bgs_tile LANES=1
full_run = $(FULL_ENV) $(1) > $(FULL_OUT)/$(2).log 2>&1 || (tail -n 40 $(FULL_OUT)/$(2).log; false)
full_openroad = $(call full_run,$(1) taskset -c $(ECO_CPUS) openroad -no_init -exit $(2),$(3))
full_python = $(call full_run,$(1) taskset -c $(ECO_CPUS) openroad -no_init -python -exit $(2),$(3))

# The router's passes: a held net that blocks a changed one is released for
# the next pass, at most this many times. Each pass runs the detailed
# router's search and repair FULL_ROUTE_ITERATIONS times. Unblocked, the
# changed nets routed clean in 7, so a violation that 12 leave is taken as
# blocked by a held wire.
FULL_ROUTE_PASSES := 1 2 3
FULL_ROUTE_ITERATIONS := 12

.PHONY: eco-full check-full-cone check-full-cone-selftest

eco-full: $(FULL_OUT)/eco_full.rpt $(FULL_OUT)/6_final.gds
	cat $<

# input stamps
$(FULL_OUT)/1_synth.hash: FORCE
	@mkdir -p $(FULL_OUT)
	@$(STAMP) $@ flow/synth.tcl $(ECO_COMMON) $(FULL_RTL_FILES) LANES=1

$(FULL_OUT)/edit.hash: FORCE
	@mkdir -p $(FULL_OUT)
	@test -f $(FULL_START) || (echo "no start database $(FULL_START)"; false)
	@$(STAMP) $@ $(FULL_START) flow/eco_full.tcl $(ECO_OPENROAD_COMMON)

$(FULL_OUT)/route.hash: $(FULL_OUT)/edit.hash FORCE
	@$(STAMP) $@ $< flow/eco/full_route.py flow/eco/full_splice.py FULL_ROUTE_ITERATIONS=$(FULL_ROUTE_ITERATIONS)

$(FULL_OUT)/timing_start.hash: FORCE
	@mkdir -p $(FULL_OUT)
	@$(STAMP) $@ $(FULL_START) flow/eco/via_resistance.tcl flow/eco/timing.tcl $(ECO_OPENROAD_COMMON) $(ECO_SDC)

$(FULL_OUT)/timing_full.hash: $(FULL_OUT)/route.hash FORCE
	@$(STAMP) $@ $< flow/eco/via_resistance.tcl flow/eco/timing.tcl $(ECO_OPENROAD_COMMON) $(ECO_SDC)

# Revision full, synthesized by the base script from its patched copy,
# for sign-off's equivalence of the final netlist with the RTL
$(FULL_OUT)/1_synth.v: $(FULL_OUT)/1_synth.hash $(LIB)/.unpacked | $(FULL_RTL)/.patched
	$(call full_run,taskset -c $(ECO_CPUS) yosys -c flow/synth.tcl,1_synth)
	cat $(FULL_OUT)/1_synth.rpt

# connections onto round's spares, ties and freed cells
$(FULL_OUT)/eco_full_edit.odb: $(FULL_OUT)/edit.hash $(LIB)/.unpacked
	$(call full_openroad,FLOW_ECO_START=$(abspath $(FULL_START)),flow/eco_full.tcl,eco_full_edit)

# Each pass starts from the edited layout. One that ends with violations
# writes the release list for the next; one that ends clean writes its
# layout as DEF.
$(FULL_OUT)/eco_full_routed.def: $(FULL_OUT)/route.hash $(FULL_OUT)/eco_full_edit.odb
	rm -f $@ $(FULL_OUT)/eco_full_released.txt $(FULL_OUT)/eco_full_route_*.txt
	for pass in $(FULL_ROUTE_PASSES); do \
	  $(call full_python,FLOW_ECO_ROUTE_PASS=$$pass FLOW_ECO_ROUTE_ITERATIONS=$(FULL_ROUTE_ITERATIONS),flow/eco/full_route.py,eco_full_route_$$pass) || exit 1; \
	  grep '^pass' $(FULL_OUT)/eco_full_route_$$pass.log; \
	  test -f $@ && break; \
	done; \
	test -f $@ || (echo "the changed nets did not route clean in $(words $(FULL_ROUTE_PASSES)) passes"; false)

$(FULL_OUT)/6_final.odb: $(FULL_OUT)/eco_full_routed.def
	$(call full_python,,flow/eco/full_splice.py,6_final)
	tail -n 1 $(FULL_OUT)/6_final.log

$(FULL_OUT)/6_final.gds: $(FULL_OUT)/6_final.odb
	$(call full_run,$(PYTHON_EXE) flow/gds.py $(PLATFORM)/KLayout/asap7.lyt $(FULL_OUT)/6_final.def $@ bgs_tile \
	  "$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach master,$(ECO_MACROS),$(PLATFORM)/lef/$(master).lef)" \
	  "$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" "fake",6_final_gds)

# Timing of the start and of the result, both extracted afresh from copies
# whose vias carry their resistance, as sign-off reads them. The result's
# SPEF of the flow's own extraction, which the hand-off views use as for
# the other revisions, is 6_final.spef.
$(FULL_OUT)/start_via.odb: $(FULL_OUT)/timing_start.hash
	$(call full_openroad,FLOW_DB=$(abspath $(FULL_START)) FLOW_DB_OUT=$(abspath $@),flow/eco/via_resistance.tcl,start_via)

$(FULL_OUT)/6_final_via.odb: $(FULL_OUT)/timing_full.hash $(FULL_OUT)/6_final.odb
	$(call full_openroad,FLOW_DB=$(abspath $(FULL_OUT))/6_final.odb FLOW_DB_OUT=$(abspath $@),flow/eco/via_resistance.tcl,6_final_via)

$(FULL_OUT)/timing_start.txt: $(FULL_OUT)/start_via.odb $(LIB)/.unpacked
	$(call full_openroad,FLOW_ECO_DB=$(abspath $<) FLOW_ECO_SPEF= \
	  FLOW_ECO_SPEF_OUT=$(abspath $(FULL_OUT))/start_via.spef FLOW_ECO_TIMING=$(abspath $@),flow/eco/timing.tcl,timing_start)

$(FULL_OUT)/timing_full.txt: $(FULL_OUT)/6_final_via.odb $(LIB)/.unpacked
	$(call full_openroad,FLOW_ECO_DB=$(abspath $<) FLOW_ECO_SPEF= \
	  FLOW_ECO_SPEF_OUT=$(abspath $(FULL_OUT))/6_final_via.spef FLOW_ECO_TIMING=$(abspath $@),flow/eco/timing.tcl,timing_full)

$(FULL_OUT)/6_final.spef: $(FULL_OUT)/6_final.odb
	$(call full_openroad,FLOW_DB=$(abspath $(FULL_OUT))/6_final.odb FLOW_SPEF=$(abspath $@),flow/extract.tcl,6_final_extract)

$(FULL_OUT)/eco_full.rpt: $(FULL_OUT)/timing_start.txt $(FULL_OUT)/timing_full.txt $(FULL_OUT)/6_final.spef \
  $(FULL_OUT)/1_synth.v flow/eco/full_report.py
	$(PYTHON_EXE) flow/eco/full_report.py $(FULL_OUT) $@

# the target logic, by simulation of all 2**23 input values
check-full-cone: $(FULL_OUT)/6_final.odb
	mkdir -p $(FULL_OUT)/checks
	$(PYTHON_EXE) flow/eco/cone_check.py $(FULL_OUT)/6_final.v full --lib-dir $(LIB) > $(FULL_OUT)/checks/cone.log 2>&1; \
	  status=$$?; cat $(FULL_OUT)/checks/cone.log; test $$status -eq 0

check-full-cone-selftest: $(FULL_OUT)/6_final.odb $(ECO_OUT)/6_final.odb
	mkdir -p $(FULL_OUT)/checks
	! $(PYTHON_EXE) flow/eco/cone_check.py $(ECO_OUT)/6_final.v full --lib-dir $(LIB) > $(FULL_OUT)/checks/cone_selftest_round.log 2>&1
	grep '^FAIL 14 of 20 bits' $(FULL_OUT)/checks/cone_selftest_round.log
	! $(PYTHON_EXE) flow/eco/cone_check.py $(FULL_OUT)/6_final.v round --lib-dir $(LIB) > $(FULL_OUT)/checks/cone_selftest_full.log 2>&1
	grep '^FAIL 14 of 20 bits' $(FULL_OUT)/checks/cone_selftest_full.log
	$(PYTHON_EXE) flow/eco/cone_check.py $(ECO_OUT)/6_final.v round --lib-dir $(LIB) > $(FULL_OUT)/checks/cone_selftest_round_rule.log 2>&1
	@echo "check-full-cone-selftest: round and full are told apart, and the round tile meets its own rule"

# The masks that revision full changes: the GDS layers that differ between
# the round and full tiles, and between the round and full tops as the
# hand-off merges them. A layer below M1 fails.
.PHONY: gds-layers-full
gds-layers-full: $(FULL_OUT)/6_final.gds
	$(MAKE) --no-print-directory gds-layers GDS_A=$(ECO_OUT)/6_final.gds GDS_B=$(FULL_OUT)/6_final.gds \
	  GDS_TOP=bgs_tile GDS_REPORT=$(FULL_OUT)/gds_layers_tile.rpt
	$(MAKE) --no-print-directory gds-layers GDS_A=$(HANDOFF_OUT)/round/urchin_bgs/urchin_bgs.gds \
	  GDS_B=$(HANDOFF_OUT)/full/urchin_bgs/urchin_bgs.gds GDS_TOP=urchin_bgs GDS_REPORT=$(FULL_OUT)/gds_layers_top.rpt
	tail -n 1 $(FULL_OUT)/gds_layers_tile.rpt $(FULL_OUT)/gds_layers_top.rpt
