# Revision round as a functional ECO on the routed base tile
#
#   make rtl-round                     build/rtl_round: the RTL with eco/round.patch applied
#   make rtl-full                      build/rtl_full: the round copy with eco/full.patch applied
#   make eco-round                     the patch of build/bgs_tile/6_final.odb into build/bgs_tile_round
#   make eco-round ECO_START=build/bgs_tile/4_place.odb   the same patch, placement only
#   make check-eco                     round against the late change's limits
#   make check-eco-full                full against the round tile as a metal-only change
#   make check-eco-selftest            bad copies of both results, which must fail
#   make check-normalize-equiv         the three normalizers against their form at netlist freeze, by proof
#   make check-normalize-equiv-selftest   revisions held against the wrong form, which must fail
#
# The base tile is only read here, never rebuilt.

ROUND_RTL := build/rtl_round
ROUND_PATCH := eco/round.patch
FULL_RTL := build/rtl_full
FULL_PATCH := eco/full.patch
ECO_BASE_OUT := build/bgs_tile
ECO_OUT ?= build/bgs_tile_round
ECO_START ?= $(ECO_BASE_OUT)/6_final.odb
ECO_START_SPEF := $(abspath $(basename $(ECO_START)).spef)
ECO_THREADS ?= 4
ECO_CPUS ?= 0-3
ECO_SDC := constraints/bgs_tile.sdc constraints/bgs_tile_scan.sdc
ECO_MACROS := $(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/bgs_tile.tcl)
ECO_RTL := $(wildcard $(RTL)/common/*.sv) $(wildcard $(RTL)/tile/*.sv) $(ROUND_PATCH)
ECO_COMMON := flow/platform.tcl flow/bgs_tile.tcl $(TOOLS)
ECO_OPENROAD_COMMON := $(ECO_COMMON) flow/views.tcl flow/level.tcl flow/checks.tcl flow/backend/platform.tcl \
  flow/backend/bgs_tile.tcl flow/eco/netlist.tcl

# OpenROAD runs on ECO_THREADS threads, pinned to ECO_CPUS.
ECO_ENV := FLOW_THREADS=$(ECO_THREADS) FLOW_ROOT=$(CURDIR) FLOW_RTL=$(abspath $(ROUND_RTL)) \
  FLOW_OUT=$(abspath $(ECO_OUT)) FLOW_LIB_DIR=$(CURDIR)/$(LIB) FLOW_SDC="$(abspath $(ECO_SDC))" \
  LEVEL=bgs_tile LANES=1 FLOW_ECO_CONE=$(abspath $(ECO_OUT))/round_cone.txt
eco_run = $(ECO_ENV) $(1) > $(ECO_OUT)/$(2).log 2>&1 || (tail -n 40 $(ECO_OUT)/$(2).log; false)
eco_openroad = $(call eco_run,$(1) taskset -c $(ECO_CPUS) openroad -no_init -exit $(2),$(3))

.PHONY: rtl-round rtl-full eco-round check-eco check-eco-full check-eco-selftest check-normalize-equiv check-normalize-equiv-selftest

rtl-round: $(ROUND_RTL)/.patched

rtl-full: $(FULL_RTL)/.patched

eco-round: $(ECO_OUT)/eco.rpt $(ECO_OUT)/6_final.gds
	cat $<

# A hunk that needs fuzz or an offset fails too, since the patch is kept
# against the base RTL exactly. The copy is patched aside and moved in
# whole, so a failed patch leaves no copy behind.
$(ROUND_RTL)/.patched: $(ROUND_PATCH) $(shell find $(RTL) -type f)
	rm -rf $(ROUND_RTL) $(ROUND_RTL).new
	mkdir -p $(dir $(ROUND_RTL))
	cp -r $(RTL) $(ROUND_RTL).new
	patch -p2 -d $(ROUND_RTL).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(ROUND_PATCH)) > $(ROUND_RTL).log 2>&1 || (cat $(ROUND_RTL).log; false)
	cat $(ROUND_RTL).log
	! grep -q '^Hunk' $(ROUND_RTL).log
	mv $(ROUND_RTL).new $(ROUND_RTL)
	touch $@

# Revision full is patched from the round copy, since it keeps round's
# increment and changes only the clamp.
$(FULL_RTL)/.patched: $(FULL_PATCH) $(ROUND_RTL)/.patched
	rm -rf $(FULL_RTL) $(FULL_RTL).new
	cp -r $(ROUND_RTL) $(FULL_RTL).new
	rm -f $(FULL_RTL).new/.patched
	patch -p2 -d $(FULL_RTL).new --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(FULL_PATCH)) > $(FULL_RTL).log 2>&1 || (cat $(FULL_RTL).log; false)
	cat $(FULL_RTL).log
	! grep -q '^Hunk' $(FULL_RTL).log
	mv $(FULL_RTL).new $(FULL_RTL)
	touch $@

# input stamps
$(ECO_OUT)/1_synth.hash: FORCE
	@$(STAMP) $@ flow/synth.tcl $(ECO_COMMON) $(ECO_RTL) LANES=1

$(ECO_OUT)/cone.hash: $(ECO_OUT)/1_synth.hash FORCE
	@$(STAMP) $@ $< flow/eco/round_cone.tcl $(ECO_OPENROAD_COMMON)

# The start database enters the stamp by content, so a new base layout
# reruns the patch.
$(ECO_OUT)/6_final.hash: $(ECO_OUT)/cone.hash FORCE
	@test -f $(ECO_START) || (echo "no start database $(ECO_START)"; false)
	@$(STAMP) $@ $< $(ECO_START) flow/eco_round.tcl $(ECO_OPENROAD_COMMON)

$(ECO_OUT)/timing_base.hash: FORCE
	@test -f $(ECO_START) || (echo "no start database $(ECO_START)"; false)
	@$(STAMP) $@ $(ECO_START) $(wildcard $(ECO_START_SPEF)) flow/eco/timing.tcl $(ECO_OPENROAD_COMMON) $(ECO_SDC)

$(ECO_OUT)/timing_round.hash: $(ECO_OUT)/6_final.hash FORCE
	@$(STAMP) $@ $< flow/eco/timing.tcl $(ECO_OPENROAD_COMMON) $(ECO_SDC)

# Revision round, synthesized by the base script from the patched copy. The
# stamp holds the copy's content (base RTL and patch), so the copy is only
# an order-only prerequisite.
$(ECO_OUT)/1_synth.v: $(ECO_OUT)/1_synth.hash $(LIB)/.unpacked | $(ROUND_RTL)/.patched
	$(call eco_run,taskset -c $(ECO_CPUS) yosys -c flow/synth.tcl,1_synth)
	cat $(ECO_OUT)/1_synth.rpt

$(ECO_OUT)/round_cone.txt: $(ECO_OUT)/cone.hash $(ECO_OUT)/1_synth.v
	$(call eco_openroad,,flow/eco/round_cone.tcl,round_cone)
	grep -A40 '^cone:' $(ECO_OUT)/round_cone.log

$(ECO_OUT)/6_final.odb: $(ECO_OUT)/6_final.hash $(ECO_OUT)/round_cone.txt
	$(call eco_openroad,FLOW_ECO_START=$(abspath $(ECO_START)),flow/eco_round.tcl,6_final)

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb
	$(call eco_run,$(PYTHON_EXE) flow/gds.py $(PLATFORM)/KLayout/asap7.lyt $(ECO_OUT)/6_final.def $@ bgs_tile \
	  "$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach master,$(ECO_MACROS),$(PLATFORM)/lef/$(master).lef)" \
	  "$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" "fake",6_final_gds)

# Timing of the start with its own SPEF, and of the result extracted as the
# finish stage does it, into the result's SPEF. A start without a SPEF is
# extracted into ECO_OUT.
$(ECO_OUT)/timing_base.txt: $(ECO_OUT)/timing_base.hash $(LIB)/.unpacked
	mkdir -p $(ECO_OUT)
	$(call eco_openroad,FLOW_ECO_DB=$(abspath $(ECO_START)) FLOW_ECO_SPEF=$(ECO_START_SPEF) \
	  FLOW_ECO_SPEF_OUT=$(abspath $(ECO_OUT))/start.spef FLOW_ECO_TIMING=$(abspath $@),flow/eco/timing.tcl,timing_base)

$(ECO_OUT)/timing_round.txt: $(ECO_OUT)/timing_round.hash $(ECO_OUT)/6_final.odb
	rm -f $(ECO_OUT)/6_final.spef
	$(call eco_openroad,FLOW_ECO_DB=$(abspath $(ECO_OUT))/6_final.odb FLOW_ECO_SPEF= \
	  FLOW_ECO_SPEF_OUT=$(abspath $(ECO_OUT))/6_final.spef FLOW_ECO_TIMING=$(abspath $@),flow/eco/timing.tcl,timing_round)

$(ECO_OUT)/eco.rpt: $(ECO_OUT)/timing_base.txt $(ECO_OUT)/timing_round.txt flow/eco/compare.py
	$(PYTHON_EXE) flow/eco/compare.py $(ECO_OUT)/start.def $(ECO_OUT)/6_final.def \
	  $(ECO_OUT)/eco_patch.rpt $(ECO_OUT)/timing_base.txt $(ECO_OUT)/timing_round.txt $@ > /dev/null

# late change's limits on the result
ECO_CHECKS := $(ECO_OUT)/checks
eco_check = $(PYTHON_EXE) flow/eco/check_eco.py --macros "$(ECO_MACROS)" $(1) > $(ECO_CHECKS)/$(2).log 2>&1

# metal-only targets on revision full
# The full stage sets FULL_OUT as well. This default serves the
# prerequisites below when that file is read after this one.
FULL_OUT ?= build/bgs_tile_full
FULL_CHECKS := $(FULL_OUT)/checks
FULL_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(ECO_MACROS),$(PLATFORM)/lef/$(master).lef)
full_check = $(PYTHON_EXE) flow/eco/check_eco.py --metal-only --macros "$(ECO_MACROS)" --lef "$(FULL_LEFS)" \
  $(FULL_OUT)/start.def $(1) > $(FULL_CHECKS)/$(2).log 2>&1

# The round tile against the base tile (check-eco), and the full tile
# against the round tile as a metal-only change (check-eco-full)
check-eco: $(ECO_OUT)/6_final.odb
	mkdir -p $(ECO_CHECKS)
	status=0; \
	$(call eco_check,--except $(ECO_CHECKS)/frozen_except.toml $(ECO_OUT)/start.def $(ECO_OUT)/6_final.def,eco) || status=1; \
	cat $(ECO_CHECKS)/eco.log; \
	test $$status -eq 0 && grep -q '^PASS every limit' $(ECO_CHECKS)/eco.log && ! grep -q '^FAIL' $(ECO_CHECKS)/eco.log

check-eco-full: $(FULL_OUT)/6_final.odb
	mkdir -p $(FULL_CHECKS)
	status=0; \
	$(call full_check,$(FULL_OUT)/6_final.def,eco) || status=1; \
	cat $(FULL_CHECKS)/eco.log; \
	test $$status -eq 0 && grep -q '^PASS every limit' $(FULL_CHECKS)/eco.log && ! grep -q '^FAIL' $(FULL_CHECKS)/eco.log

# A full copy must fail on its own line and on no other. A crash prints no
# such line, so it fails the self-test too.
full_bad = ! $(call full_check,$(FULL_CHECKS)/$(1).def,selftest_$(1)) \
  && test "$$(grep '^FAIL [a-z_]*:' $(FULL_CHECKS)/selftest_$(1).log | cut -d: -f1)" = "FAIL $(2)" \
  || (cat $(FULL_CHECKS)/selftest_$(1).log; false)

# A round copy with a cell moved by exactly 5 um must pass. A cell moved by
# 6 um, an added flop, an added port and a clock sink moved to another clock
# net must each fail. The unchanged full copy must pass, and a full copy
# with an added cell, a spare gate one site over, a cell in another
# threshold flavour, a clock wire moved or a free spare's input on a signal
# net must each fail.
check-eco-selftest: $(ECO_OUT)/6_final.odb $(FULL_OUT)/6_final.odb
	mkdir -p $(ECO_CHECKS) $(FULL_CHECKS)
	$(PYTHON_EXE) flow/selftest/eco_defects.py $(ECO_OUT)/start.def $(ECO_OUT)/6_final.def $(ECO_CHECKS)
	$(call eco_check,$(ECO_OUT)/start.def $(ECO_CHECKS)/moved_5um.def,selftest_moved_5um) || true
	grep '^PASS displacement' $(ECO_CHECKS)/selftest_moved_5um.log
	! $(call eco_check,$(ECO_OUT)/start.def $(ECO_CHECKS)/moved_6um.def,selftest_moved_6um)
	grep '^FAIL displacement' $(ECO_CHECKS)/selftest_moved_6um.log
	! $(call eco_check,$(ECO_OUT)/start.def $(ECO_CHECKS)/added_flop.def,selftest_added_flop)
	grep '^FAIL flops' $(ECO_CHECKS)/selftest_added_flop.log
	! $(call eco_check,$(ECO_OUT)/start.def $(ECO_CHECKS)/added_port.def,selftest_added_port)
	grep '^FAIL ports' $(ECO_CHECKS)/selftest_added_port.log
	! $(call eco_check,$(ECO_OUT)/start.def $(ECO_CHECKS)/clock_sink.def,selftest_clock_sink)
	grep '^FAIL clock_tree' $(ECO_CHECKS)/selftest_clock_sink.log
	$(PYTHON_EXE) flow/selftest/eco_metal_defects.py $(FULL_OUT)/start.def $(FULL_OUT)/6_final.def $(FULL_CHECKS)
	$(call full_check,$(FULL_CHECKS)/unchanged.def,selftest_unchanged) || (cat $(FULL_CHECKS)/selftest_unchanged.log; false)
	grep '^PASS every limit' $(FULL_CHECKS)/selftest_unchanged.log
	$(call full_bad,added,added)
	$(call full_bad,spare_moved,moved)
	$(call full_bad,resized,resized)
	$(call full_bad,clock_wiring,clock_wiring)
	$(call full_bad,untied_input,tied_inputs)
	@echo "check-eco-selftest: 5 um and the unchanged full copy pass, and every bad copy fails"

# The reference is the normalizer as it stood at netlist freeze, with the
# round logic under BGS_ROUND and the full logic under BGS_FULL. Without a
# define it must equal the base RTL, and with one the matching patched copy.
# The self-test holds revision round against the base RTL, full against
# round's form and round against full's, and each must fail.
EQUIV_FROZEN := flow/eco/tile_normalize_frozen.sv
EQUIV_INPUTS := flow/eco/normalize_equiv.tcl $(EQUIV_FROZEN) $(RTL)/tile/tile_normalize.sv $(RTL)/tile/tile_divider.sv \
  $(RTL)/common/bgs_pkg.sv $(ROUND_RTL)/.patched $(FULL_RTL)/.patched
normalize_equiv = FLOW_ROOT=$(CURDIR) EQUIV_FROZEN=$(EQUIV_FROZEN) EQUIV_FROZEN_DEFINES="$(1)" EQUIV_CURRENT=$(2) \
  yosys -c flow/eco/normalize_equiv.tcl > build/checks/$(3).log 2>&1

check-normalize-equiv: $(EQUIV_INPUTS)
	mkdir -p build/checks
	$(call normalize_equiv,,$(RTL)/tile/tile_normalize.sv,equiv_base) || (tail -n 30 build/checks/equiv_base.log; false)
	grep -A2 'Found [0-9]* \$$equiv cells' build/checks/equiv_base.log
	$(call normalize_equiv,-D BGS_ROUND,$(ROUND_RTL)/tile/tile_normalize.sv,equiv_round) \
	  || (tail -n 30 build/checks/equiv_round.log; false)
	grep -A2 'Found [0-9]* \$$equiv cells' build/checks/equiv_round.log
	$(call normalize_equiv,-D BGS_FULL,$(FULL_RTL)/tile/tile_normalize.sv,equiv_full) \
	  || (tail -n 30 build/checks/equiv_full.log; false)
	grep -A2 'Found [0-9]* \$$equiv cells' build/checks/equiv_full.log

check-normalize-equiv-selftest: $(EQUIV_INPUTS)
	mkdir -p build/checks
	! $(call normalize_equiv,-D BGS_ROUND,$(RTL)/tile/tile_normalize.sv,equiv_selftest)
	grep 'Found a total of [0-9]* unproven' build/checks/equiv_selftest.log
	! $(call normalize_equiv,-D BGS_ROUND,$(FULL_RTL)/tile/tile_normalize.sv,equiv_selftest_full)
	grep 'Found a total of [0-9]* unproven' build/checks/equiv_selftest_full.log
	! $(call normalize_equiv,-D BGS_FULL,$(ROUND_RTL)/tile/tile_normalize.sv,equiv_selftest_round)
	grep 'Found a total of [0-9]* unproven' build/checks/equiv_selftest_round.log
	@echo "check-normalize-equiv-selftest: base, round and full are told apart"
