# Sign-off of every level from a clean checkout
#
#   make signoff          the flow to GDS, the views, the round tile, the
#                         hand-off views, signoff run --release at every
#                         level of base and round, and our own checks (the
#                         top's scan shift, reset X and flat timing on the
#                         round hierarchy too)
#   make signoff SIGNOFF_REVISIONS="base round full"   revision full as well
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
# a new layout of the top is recorded with SIGNOFF_TOP_FLAGS="--release --record"
SIGNOFF_TOP_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_CORES ?= 7
SIGNOFF_LAST_CORES ?= 14
SIGNOFF_PARTITION_CORES ?= 3
SIGNOFF_TOP_STAGGER ?= 900

.PHONY: signoff signoff-flow signoff-run signoff-checks signoff-checks-full check-channels check-channels-selftest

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

# the flow to GDS, partitions first, with their views for the top, the
# round tile from the base tile and, with full, the full tile from the
# round tile, and the hand-off views of the revisions, which the top's
# sign-off reads. The tile (then the round and full tiles) and the unit build side
# by side, on the thread counts set for that.
signoff-flow:
	status=0; \
	( $(MAKE) final views LEVEL=bgs_tile && $(MAKE) eco-round $(if $(SIGNOFF_FULL),&& $(MAKE) eco-full) ) & tile=$$!; \
	$(MAKE) final views LEVEL=bgs_splat_slice || status=1; \
	wait $$tile || status=1; \
	test $$status -eq 0
	$(MAKE) top-final
	$(MAKE) handoff

# The command's verdict is recorded for each level and mode, from runs
# with SIGNOFF_FLAGS (the release bars). OPEN and FAIL leave the rest of
# the run going, and the summary below reports them. The four partition
# runs go side by side on SIGNOFF_PARTITION_CORES each, then the top's
# base and round runs side by side on SIGNOFF_CORES each, then its full run
# alone on SIGNOFF_LAST_CORES. One top run peaks near 17 GB with its layout
# checks, so two together stay inside the machine's 47 GB only with
# nothing else beside them, and a third waits; their layout rule check
# (354 windows, about 38,000 core-seconds each) sets the time. The second
# top run starts SIGNOFF_TOP_STAGGER seconds after the first, so that their
# largest sessions (about 12 GB each, in their first 45 minutes) don't peak
# together.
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

signoff-checks: signoff-flow
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) scan-check LEVEL=$$level || status=1; \
	  $(MAKE) reset-x-check LEVEL=$$level || status=1; \
	  $(MAKE) reset-x-check LEVEL=$$level NETLIST=build/$$level/6_final.v || status=1; \
	  $(MAKE) check-slvt LEVEL=$$level || status=1; \
	  $(MAKE) check-channels LEVEL=$$level || status=1; \
	  $(MAKE) check-channels-selftest LEVEL=$$level || status=1; \
	done; \
	$(MAKE) check-floorplan LEVEL=bgs_tile || status=1; \
	$(MAKE) check-floorplan LEVEL=bgs_splat_slice || status=1; \
	$(MAKE) check-floorplan-top DB=$(TOP_OUT)/6_final.odb || status=1; \
	$(MAKE) flat-timing FLAT_REQUIRE_MET=1 || status=1; \
	$(MAKE) flat-timing-selftest || status=1; \
	$(MAKE) scan-check LEVEL=urchin_bgs SCAN_DIR=$(TOP_OUT)/scan_round \
	  SCAN_PARTITION_NETLISTS="build/bgs_tile_round/6_final.v build/bgs_splat_slice/6_final.v" || status=1; \
	$(MAKE) reset-x-check LEVEL=urchin_bgs NETLIST=$(TOP_OUT)/6_final.v \
	  TILE_NETLIST=build/bgs_tile_round/6_final.v RESET_X_NAME=6_final_round || status=1; \
	$(MAKE) flat-timing FLAT_REQUIRE_MET=1 FLAT_TILE_DIR=build/bgs_tile_round FLAT_OUT=$(TOP_OUT)/flat_round || status=1; \
	$(MAKE) check-eco || status=1; \
	$(MAKE) check-normalize-equiv || status=1; \
	$(if $(SIGNOFF_FULL),$(MAKE) signoff-checks-full || status=1;) \
	$(MAKE) handoff-check || status=1; \
	test $$status -eq 0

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

# The own checks run beside the partitions' sign-off runs (their largest
# part, flat timing, is six one-thread sessions of about 2 GB for some
# minutes a revision), and their log is printed after; the top's runs
# follow alone.
signoff: signoff-flow
	mkdir -p build/signoff
	$(MAKE) signoff-checks > build/signoff/checks.log 2>&1 & checks=$$!; \
	$(call signoff_runs,$(SIGNOFF_PARTITION_RUNS),$(SIGNOFF_PARTITION_CORES),0,$(SIGNOFF_FLAGS)); \
	wait $$checks; echo $$? > build/signoff/checks.rc
	cat build/signoff/checks.log
	$(call signoff_runs,$(SIGNOFF_TOP_RUNS),$(SIGNOFF_CORES),$(SIGNOFF_TOP_STAGGER),$(SIGNOFF_TOP_FLAGS))
	$(call signoff_runs,$(SIGNOFF_LAST_RUNS),$(SIGNOFF_LAST_CORES),0,$(SIGNOFF_TOP_FLAGS))
	@for log in $(SIGNOFF_LOGS); do tail -n 1 build/signoff/$$log.log; done
	@echo "own checks: exit status $$(cat build/signoff/checks.rc)"
	@test "$$(cat build/signoff/checks.rc)" = 0
	@! grep -l '^SIGNOFF \(FAIL\|ERROR\)' $(foreach log,$(SIGNOFF_LOGS),build/signoff/$(log).log)
