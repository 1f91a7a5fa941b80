# Sign-off of every level from a clean checkout
#
#   make signoff          the flow to GDS, the views, the round tile, the
#                         hand-off views, signoff run --release at every
#                         level of base and round, and our own checks (the
#                         top's scan shift, reset X and flat timing on the
#                         round hierarchy too)
#   make signoff SIGNOFF_REVISIONS="base round full"   revision full as well
#   make signoff-record   the main figures of a new layout of the top into
#                         runs/signoff.csv, which make signoff compares
#   make check-channels LEVEL=...           global-route overflow per channel
#   make check-channels-selftest LEVEL=...  the same on a planted marker

LEVELS := bgs_tile bgs_splat_slice urchin_bgs
# Revision full joins with SIGNOFF_REVISIONS="base round full" once its
# tile's sign-off passes.
SIGNOFF_REVISIONS ?= base round
SIGNOFF_FULL := $(filter full,$(SIGNOFF_REVISIONS))
# the partitions first, then the top, which reads their records; a
# suffix after the colon is the configuration's rev
SIGNOFF_PARTITION_RUNS := bgs_tile bgs_splat_slice bgs_tile_round $(if $(SIGNOFF_FULL),bgs_tile_full)
SIGNOFF_TOP_RUNS := urchin_bgs urchin_bgs:round
SIGNOFF_LAST_RUNS := $(if $(SIGNOFF_FULL),urchin_bgs:full)
SIGNOFF_LOGS := bgs_tile bgs_splat_slice bgs_tile_round urchin_bgs urchin_bgs_round \
  $(if $(SIGNOFF_FULL),bgs_tile_full urchin_bgs_full)
SIGNOFF_FLAGS ?= --release
SIGNOFF_TOP_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_CORES ?= 7
SIGNOFF_LAST_CORES ?= 14
SIGNOFF_PARTITION_CORES ?= 2
SIGNOFF_TOP_STAGGER ?= 900

.PHONY: signoff signoff-record signoff-partitions signoff-eco signoff-flow signoff-run signoff-checks signoff-checks-partitions signoff-checks-top signoff-checks-full check-channels check-channels-selftest

# Global-route overflow in each channel, judged on the last global route
# before detailed routing and on every incremental route after it (the
# round ECO's route stops on any overflow by itself).
CHANNEL_DIR = $(if $(filter urchin_bgs,$(LEVEL)),$(TOP_OUT),$(OUT))
CHANNEL_ENV = $(if $(filter urchin_bgs,$(LEVEL)),$(TOP_ENV),$(ENV))
CHANNEL_STAGES = 5_2_congestion_after 5_4_repair_congestion 5_5_fix_congestion \
  $(if $(filter urchin_bgs,$(LEVEL)),5_6_fix_round_congestion 5_6_flat_congestion,5_6_fix_congestion)
CHANNEL_REPORTS = $(CHANNEL_STAGES:%=$(CHANNEL_DIR)/%.rpt)
CHANNEL_LAST = $(CHANNEL_DIR)/$(lastword $(CHANNEL_STAGES)).rpt

check-channels:
	mkdir -p $(CHANNEL_DIR)/checks
	$(CHANNEL_ENV) FLOW_DB=$(CHANNEL_DIR)/5_2_grt.odb FLOW_MARKERS="$(CHANNEL_REPORTS)" \
	  openroad -no_init -exit flow/check_channels.tcl > $(CHANNEL_DIR)/checks/channels.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|congested|missing|neither' $(CHANNEL_DIR)/checks/channels.log; test $$status -eq 0

# Two bad inputs must fail: a marker planted in the middle of the first
# channel in the last route's report, and that report missing.
check-channels-selftest:
	mkdir -p $(CHANNEL_DIR)/checks
	$(CHANNEL_ENV) FLOW_DB=$(CHANNEL_DIR)/5_2_grt.odb FLOW_MARKERS=$(CHANNEL_LAST) \
	  FLOW_BAD_MARKERS=$(CHANNEL_DIR)/checks/planted_markers.rpt \
	  openroad -no_init -exit flow/selftest/plant_marker.tcl > $(CHANNEL_DIR)/checks/plant_marker.log 2>&1
	! $(CHANNEL_ENV) FLOW_DB=$(CHANNEL_DIR)/5_2_grt.odb \
	  FLOW_MARKERS="$(filter-out $(CHANNEL_LAST),$(CHANNEL_REPORTS)) $(CHANNEL_DIR)/checks/planted_markers.rpt" \
	  openroad -no_init -exit flow/check_channels.tcl > $(CHANNEL_DIR)/checks/channels_selftest.log 2>&1
	grep '^FAIL channel .* in planted_markers.rpt' $(CHANNEL_DIR)/checks/channels_selftest.log
	! $(CHANNEL_ENV) FLOW_DB=$(CHANNEL_DIR)/5_2_grt.odb \
	  FLOW_MARKERS="$(filter-out $(CHANNEL_LAST),$(CHANNEL_REPORTS)) $(CHANNEL_DIR)/checks/absent.rpt" \
	  openroad -no_init -exit flow/check_channels.tcl > $(CHANNEL_DIR)/checks/channels_missing.log 2>&1
	grep 'absent.rpt is missing' $(CHANNEL_DIR)/checks/channels_missing.log
	@echo "check-channels-selftest: the planted marker and the missing report fail the check"

# The partitions to GDS with their views, side by side on the thread
# counts set for that
signoff-partitions:
	status=0; \
	$(MAKE) final views LEVEL=bgs_tile & tile=$$!; \
	$(MAKE) final views LEVEL=bgs_splat_slice || status=1; \
	wait $$tile || status=1; \
	test $$status -eq 0

# the round tile from the base tile and, with full, the full tile from the
# round tile
signoff-eco: signoff-partitions
	$(MAKE) eco-round
	$(if $(SIGNOFF_FULL),$(MAKE) eco-full)

# the whole flow: the partitions, the late changes, the top and the
# hand-off views of the revisions, which the top's sign-off reads
signoff-flow: signoff-partitions
	$(MAKE) top-hold & top=$$!; \
	$(MAKE) signoff-eco || status=1; \
	wait $$top && test "$${status:-0}" -eq 0
	$(MAKE) top-final
	$(MAKE) handoff

# The command's verdict is recorded for each level and mode, from runs
# with SIGNOFF_FLAGS (the release bars). OPEN and FAIL leave the rest of
# the run going, and the summary at the end reports them.
signoff_one = config=$${run%%:*}; rev=$${run\#$$config}; rev=$${rev\#:}; \
  log=build/signoff/$$config$${rev:+_$$rev}.log; \
  signoff run signoff/$$config.toml -j $(1) $${rev:+-D rev=$$rev} $(2) > $$log 2>&1; \
  tail -n 1 $$log

signoff_runs = pids=; delay=0; for run in $(1); do ( sleep $$delay; $(call signoff_one,$(2),$(4)) ) & \
  pids="$$pids $$!"; delay=$$((delay + $(or $(3),0))); done; for pid in $$pids; do wait $$pid; done

signoff-run: signoff-flow
	mkdir -p build/signoff
	$(call signoff_runs,$(SIGNOFF_PARTITION_RUNS),$(SIGNOFF_PARTITION_CORES),0,$(SIGNOFF_FLAGS))
	$(call signoff_runs,$(SIGNOFF_TOP_RUNS),$(SIGNOFF_CORES),$(SIGNOFF_TOP_STAGGER),$(SIGNOFF_TOP_FLAGS))
	$(call signoff_runs,$(SIGNOFF_LAST_RUNS),$(SIGNOFF_LAST_CORES),0,$(SIGNOFF_TOP_FLAGS))

# own checks of the partitions and the round tile
signoff-checks-partitions: signoff-eco
	status=0; \
	for level in bgs_tile bgs_splat_slice; do \
	  $(MAKE) scan-check LEVEL=$$level || status=1; \
	  $(MAKE) reset-x-check LEVEL=$$level || status=1; \
	  $(MAKE) reset-x-check LEVEL=$$level NETLIST=build/$$level/6_final.v || status=1; \
	  $(MAKE) check-slvt LEVEL=$$level || status=1; \
	  $(MAKE) check-channels LEVEL=$$level || status=1; \
	  $(MAKE) check-channels-selftest LEVEL=$$level || status=1; \
	  $(MAKE) check-floorplan LEVEL=$$level || status=1; \
	done; \
	$(MAKE) check-eco || status=1; \
	$(MAKE) check-normalize-equiv || status=1; \
	test $$status -eq 0

# own checks of the top and the hierarchies
signoff-checks-top: signoff-flow
	status=0; \
	$(MAKE) scan-check LEVEL=urchin_bgs || status=1; \
	$(MAKE) reset-x-check LEVEL=urchin_bgs || status=1; \
	$(MAKE) reset-x-check LEVEL=urchin_bgs NETLIST=build/urchin_bgs/6_final.v || status=1; \
	$(MAKE) check-slvt LEVEL=urchin_bgs || status=1; \
	$(MAKE) check-channels LEVEL=urchin_bgs || status=1; \
	$(MAKE) check-channels-selftest LEVEL=urchin_bgs || status=1; \
	$(MAKE) check-floorplan-top DB=$(TOP_OUT)/6_final.odb || status=1; \
	$(MAKE) flat-timing FLAT_REQUIRE_MET=1 || status=1; \
	$(MAKE) flat-timing-selftest || status=1; \
	$(MAKE) scan-check LEVEL=urchin_bgs SCAN_DIR=$(TOP_OUT)/scan_round \
	  SCAN_PARTITION_NETLISTS="build/bgs_tile_round/6_final.v build/bgs_splat_slice/6_final.v" || status=1; \
	$(MAKE) reset-x-check LEVEL=urchin_bgs NETLIST=$(TOP_OUT)/6_final.v \
	  TILE_NETLIST=build/bgs_tile_round/6_final.v RESET_X_NAME=6_final_round || status=1; \
	$(MAKE) flat-timing FLAT_REQUIRE_MET=1 FLAT_TILE_DIR=build/bgs_tile_round FLAT_OUT=$(TOP_OUT)/flat_round || status=1; \
	$(if $(SIGNOFF_FULL),$(MAKE) signoff-checks-full || status=1;) \
	$(MAKE) handoff-check || status=1; \
	test $$status -eq 0

signoff-checks: signoff-checks-partitions signoff-checks-top

# revision full: its hierarchy, its metal-only targets, the cone's proof
# and the masks that it changes
signoff-checks-full:
	status=0; \
	$(MAKE) scan-check LEVEL=urchin_bgs SCAN_DIR=$(TOP_OUT)/scan_full \
	  SCAN_PARTITION_NETLISTS="build/bgs_tile_full/6_final.v build/bgs_splat_slice/6_final.v" || status=1; \
	$(MAKE) reset-x-check LEVEL=urchin_bgs NETLIST=$(TOP_OUT)/6_final.v \
	  TILE_NETLIST=build/bgs_tile_full/6_final.v RESET_X_NAME=6_final_full || status=1; \
	$(MAKE) flat-timing FLAT_REQUIRE_MET=1 FLAT_TILE_DIR=build/bgs_tile_full FLAT_OUT=$(TOP_OUT)/flat_full || status=1; \
	$(MAKE) check-eco-full || status=1; \
	$(MAKE) check-full-cone || status=1; \
	$(MAKE) check-full-cone-selftest || status=1; \
	$(MAKE) gds-layers-full || status=1; \
	$(MAKE) gds-layers-selftest || status=1; \
	test $$status -eq 0

# The top's flow starts once the partitions' views are written, and goes
# up to its inputs' hold. The round tile, the partitions' sign-off runs (on
# SIGNOFF_PARTITION_CORES each) and their own checks go beside it. The
# top's flat stages read the round tile, so the rest of the top's flow
# starts once the round tile is written: each stage's stamp is then that
# of the files that it reads, and no later call builds it again. Then the
# hand-off views, and the top's base run beside the top's own checks, and
# its round run when the first of those ends; one top run peaks near 17 GB
# with its layout checks and the flat timing sessions take about 2 GB each,
# so this keeps the machine's 47 GB. The full run follows alone on
# SIGNOFF_LAST_CORES. Every log is printed at the end.
signoff: signoff-partitions
	mkdir -p build/signoff
	$(MAKE) top-hold > build/signoff/flow.log 2>&1 & flow=$$!; \
	$(MAKE) signoff-eco > build/signoff/eco.log 2>&1; echo $$? > build/signoff/eco.rc; \
	$(MAKE) signoff-checks-partitions > build/signoff/checks_partitions.log 2>&1 & checks=$$!; \
	$(call signoff_runs,$(SIGNOFF_PARTITION_RUNS),$(SIGNOFF_PARTITION_CORES),0,$(SIGNOFF_FLAGS)); \
	wait $$checks; echo $$? > build/signoff/checks_partitions.rc; \
	wait $$flow; echo $$? > build/signoff/flow.rc
	tail -n 20 build/signoff/eco.log build/signoff/flow.log
	test "$$(cat build/signoff/eco.rc)" = 0 && test "$$(cat build/signoff/flow.rc)" = 0
	$(MAKE) top-final > build/signoff/final.log 2>&1 || (tail -n 40 build/signoff/final.log; false)
	$(MAKE) handoff
	rm -f build/signoff/checks_top.rc build/signoff/base.done
	( $(MAKE) signoff-checks-top > build/signoff/checks_top.log 2>&1; echo $$? > build/signoff/checks_top.rc ) & checks=$$!; \
	( $(call signoff_runs,urchin_bgs,$(SIGNOFF_CORES),0,$(SIGNOFF_TOP_FLAGS)); touch build/signoff/base.done ) & base=$$!; \
	while test ! -f build/signoff/base.done && test ! -f build/signoff/checks_top.rc; do sleep 30; done; \
	$(call signoff_runs,urchin_bgs:round,$(SIGNOFF_CORES),0,$(SIGNOFF_TOP_FLAGS)); \
	wait $$base; wait $$checks
	$(call signoff_runs,$(SIGNOFF_LAST_RUNS),$(SIGNOFF_LAST_CORES),0,$(SIGNOFF_TOP_FLAGS))
	cat build/signoff/checks_partitions.log build/signoff/checks_top.log
	@for log in $(SIGNOFF_LOGS); do tail -n 1 build/signoff/$$log.log; done
	@echo "own checks: partitions exit status $$(cat build/signoff/checks_partitions.rc), top $$(cat build/signoff/checks_top.rc)"
	@test "$$(cat build/signoff/checks_partitions.rc)" = 0 && test "$$(cat build/signoff/checks_top.rc)" = 0
	@status=0; for log in $(SIGNOFF_LOGS); do \
	  tail -n 1 build/signoff/$$log.log | grep -q '^SIGNOFF PASS ' || { echo "not SIGNOFF PASS: build/signoff/$$log.log"; status=1; }; \
	done; test $$status -eq 0

# The command writes no record in a --release run, and a release run
# compares its main figures with runs/signoff.csv. A new layout's figures
# are recorded by runs of their own of the checks that give them, one after
# another since each rewrites the file; commit it before make signoff.
SIGNOFF_RECORD_RUNS ?= urchin_bgs urchin_bgs:round
SIGNOFF_RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions
signoff-record:
	mkdir -p build/signoff
	for run in $(SIGNOFF_RECORD_RUNS); do \
	  config=$${run%%:*}; rev=$${run#$$config}; rev=$${rev#:}; name=$$config$${rev:+_$$rev}; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_LAST_CORES) $${rev:+-D rev=$$rev} --record \
	    --only $(SIGNOFF_RECORD_CHECKS) --out build/signoff/record_$$name > build/signoff/record_$$name.log 2>&1; \
	  status=$$?; tail -n 1 build/signoff/record_$$name.log; test $$status -eq 0 || exit 1; \
	done
