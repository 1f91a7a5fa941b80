# Floorplan targets of the top and SLVT share of every level
#
#   make check-floorplan-top [DB=...]         the top and its partitions, by default on the placed top
#   make check-slvt LEVEL=... [DB=...]        SLVT share of a level, by default on its final database
#   make check-floorplan-top-selftest         bad copies of the top, which must fail
#   make check-slvt-selftest LEVEL=...        copies at the SLVT limit and one cell over it
#
# Logs and the bad copies go to build/LEVEL/checks/.

.PHONY: check-floorplan-top check-floorplan-top-selftest check-slvt check-slvt-selftest

CHECK_OPENROAD = FLOW_THREADS=2 openroad -no_init -threads 2 -exit

# top floorplan
TOP_CHECKS = $(TOP_OUT)/checks
TOP_CHECK_DB = $(or $(DB),$(TOP_OUT)/4_place.odb)
top_check = $(TOP_ENV) FLOW_DB=$(1) $(CHECK_OPENROAD) flow/check_top_floorplan.tcl > $(TOP_CHECKS)/$(2).log 2>&1
top_defect = $(TOP_ENV) FLOW_DB=$(TOP_CHECK_DB) FLOW_BAD_DB=$(TOP_CHECKS)/$(1).odb \
  $(CHECK_OPENROAD) flow/selftest/$(1).tcl > $(TOP_CHECKS)/$(1).log 2>&1 || (cat $(TOP_CHECKS)/$(1).log; false)

check-floorplan-top:
	mkdir -p $(TOP_CHECKS)
	$(call top_check,$(TOP_CHECK_DB),floorplan); status=$$?; \
	  grep -E '^(PASS|FAIL)' $(TOP_CHECKS)/floorplan.log || tail -n 20 $(TOP_CHECKS)/floorplan.log; \
	  test $$status -eq 0 && grep -q '^PASS every check' $(TOP_CHECKS)/floorplan.log

# Each bad copy must fail the target that the database itself passes: the
# east tile moved to leave a 14 um channel, the splat pins moved to the
# east edge, and a signal wire on M8, which also runs the routed branch.
check-floorplan-top-selftest:
	mkdir -p $(TOP_CHECKS)
	$(call top_check,$(TOP_CHECK_DB),selftest_original) || true
	grep '^PASS channels' $(TOP_CHECKS)/selftest_original.log
	grep '^PASS pins' $(TOP_CHECKS)/selftest_original.log
	grep '^PASS layers' $(TOP_CHECKS)/selftest_original.log
	$(call top_defect,move_tile)
	! $(call top_check,$(TOP_CHECKS)/move_tile.odb,selftest_move_tile)
	grep '^FAIL channels' $(TOP_CHECKS)/selftest_move_tile.log
	$(call top_defect,move_pins)
	! $(call top_check,$(TOP_CHECKS)/move_pins.odb,selftest_move_pins)
	grep '^FAIL pins' $(TOP_CHECKS)/selftest_move_pins.log
	$(call top_defect,wire_above)
	! $(call top_check,$(TOP_CHECKS)/wire_above.odb,selftest_wire_above)
	grep '^FAIL layers' $(TOP_CHECKS)/selftest_wire_above.log
	@echo "check-floorplan-top-selftest: every bad copy fails its target"

# SLVT share
LEVEL_DIR = $(if $(filter urchin_bgs,$(LEVEL)),$(TOP_OUT),$(OUT))
LEVEL_CHECKS = $(LEVEL_DIR)/checks
SLVT_DB = $(or $(DB),$(LEVEL_DIR)/6_final.odb)
slvt_check = $(ENV) FLOW_DB=$(1) $(CHECK_OPENROAD) flow/check_slvt.tcl > $(LEVEL_CHECKS)/$(2).log 2>&1

check-slvt:
	mkdir -p $(LEVEL_CHECKS)
	$(call slvt_check,$(SLVT_DB),slvt); status=$$?; \
	  grep -E '^(PASS|FAIL)' $(LEVEL_CHECKS)/slvt.log || tail -n 20 $(LEVEL_CHECKS)/slvt.log; \
	  test $$status -eq 0 && grep -q '^PASS slvt' $(LEVEL_CHECKS)/slvt.log

# The copy at the limit must pass and the copy one SLVT cell over must
# fail, whatever the share of the database itself.
check-slvt-selftest:
	mkdir -p $(LEVEL_CHECKS)
	$(ENV) FLOW_DB=$(SLVT_DB) FLOW_LIMIT_DB=$(LEVEL_CHECKS)/slvt_limit.odb FLOW_BAD_DB=$(LEVEL_CHECKS)/slvt_over.odb \
	  $(CHECK_OPENROAD) flow/selftest/swap_slvt.tcl > $(LEVEL_CHECKS)/slvt_swap.log 2>&1 \
	  || (cat $(LEVEL_CHECKS)/slvt_swap.log; false)
	$(call slvt_check,$(LEVEL_CHECKS)/slvt_limit.odb,selftest_slvt_limit)
	grep '^PASS slvt' $(LEVEL_CHECKS)/selftest_slvt_limit.log
	! $(call slvt_check,$(LEVEL_CHECKS)/slvt_over.odb,selftest_slvt_over)
	grep '^FAIL slvt' $(LEVEL_CHECKS)/selftest_slvt_over.log
	@echo "check-slvt-selftest: the limit passes and one cell over fails"
