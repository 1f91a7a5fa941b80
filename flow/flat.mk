# Flat timing of the top with the partitions' own netlists and parasitics
#
#   make flat-timing [FLAT_REQUIRE_MET=1]   every mode and corner, reports in build/urchin_bgs/flat/
#   make flat-timing-selftest               bad inputs, which must fail

FLAT_MK := $(lastword $(MAKEFILE_LIST))
LANES ?= 1
LIB ?= build/asap7/lib

# inputs
FLAT_TILE_DIR ?= build/bgs_tile$(if $(filter-out 1,$(LANES)),_l$(LANES))
FLAT_TOP_NETLIST ?= build/urchin_bgs/6_final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_DIR)/6_final.v
FLAT_UNIT_NETLIST ?= build/bgs_splat_slice/6_final.v
FLAT_TOP_SPEF ?= build/urchin_bgs/6_final.spef
FLAT_TILE_SPEF ?= $(FLAT_TILE_DIR)/6_final.spef
FLAT_UNIT_SPEF ?= build/bgs_splat_slice/6_final.spef
FLAT_SDC ?= constraints/urchin_bgs.sdc constraints/urchin_bgs_scan.sdc

# FLAT_PARASITICS=none times netlists that have no SPEF yet, every net
# without wire load. Such a run can never meet FLAT_REQUIRE_MET=1.
FLAT_PARASITICS ?= spef
FLAT_REQUIRE_MET ?= 0

# sessions, six of one thread each at once
FLAT_OUT ?= build/urchin_bgs/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss tt ff
FLAT_JOBS ?= 6
FLAT_THREADS ?= 1

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS := $(FLAT_SESSIONS:%=$(FLAT_OUT)/%.rpt)
FLAT_SECTIONS := inputs $(if $(filter spef,$(FLAT_PARASITICS)),parasitics) setup hold end
FLAT_ENV := FLOW_ROOT=$(CURDIR) FLOW_LIB_DIR=$(CURDIR)/$(LIB) FLAT_PARASITICS=$(FLAT_PARASITICS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_UNIT_NETLIST=$(FLAT_UNIT_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_UNIT_SPEF=$(FLAT_UNIT_SPEF) FLAT_SDC="$(FLAT_SDC)"

.PHONY: flat-timing flat-timing-selftest

# one session, named MODE_CORNER
$(FLAT_OUT)/%.rpt:
	@echo "flat timing, $(firstword $(subst _, ,$*)) mode at $(lastword $(subst _, ,$*)), log $(FLAT_OUT)/$*.log"
	@$(FLAT_ENV) SIGNOFF_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_REPORT=$@ \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	  || (tail -n 20 $(FLAT_OUT)/$*.log; false)

# Every call runs every session again, so that no report of older inputs
# can stand in for a new one.
flat-timing: $(LIB)/.unpacked $(LIB)/.unpacked_tt
ifeq ($(FLAT_REQUIRE_MET),1)
	@test "$(FLAT_PARASITICS)" = spef || { echo "FLAT_REQUIRE_MET=1 needs FLAT_PARASITICS=spef"; exit 1; }
endif
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_REPORTS) $(FLAT_OUT)/summary.rpt
	$(MAKE) --no-print-directory -f $(FLAT_MK) -k -j$(FLAT_JOBS) $(FLAT_REPORTS)
	@for report in $(FLAT_REPORTS); do \
	  test -f $$report || { echo "$$report: missing"; exit 1; }; \
	  for section in $(FLAT_SECTIONS); do \
	    grep -qx "==== $$section" $$report || { echo "$$report: no $$section section"; exit 1; }; \
	  done; \
	done
	@{ echo "Flat timing of urchin_bgs, slack in ns, parasitics: $(FLAT_PARASITICS)"; \
	  printf '%-6s %-6s %10s %12s %10s %10s %12s %10s\n' mode corner "setup WNS" "setup TNS" violators \
	    "hold WNS" "hold TNS" violators; \
	  for report in $(FLAT_REPORTS); do \
	    awk '/^mode / { mode = $$2 } /^corner / { corner = $$2 } \
	      /^setup wns / { setup = sprintf("%10s %12s %10s", $$3, $$5, $$7) } \
	      /^hold wns / { hold = sprintf("%10s %12s %10s", $$3, $$5, $$7) } \
	      END { if (setup == "" || hold == "") exit 1; printf "%-6s %-6s %s %s\n", mode, corner, setup, hold }' \
	      $$report || { echo "$$report: no slack figures" >&2; exit 1; }; \
	  done; } > $(FLAT_OUT)/summary.rpt.partial
	mv $(FLAT_OUT)/summary.rpt.partial $(FLAT_OUT)/summary.rpt
	cat $(FLAT_OUT)/summary.rpt
ifeq ($(FLAT_REQUIRE_MET),1)
	@awk 'NR > 2 && ($$3 < 0 || $$6 < 0) { print "negative slack in", $$1, "mode at", $$2; failed = 1 } \
	  END { exit failed }' $(FLAT_OUT)/summary.rpt
endif

# Each bad input must fail the target, and for its own reason: the tile
# SPEF missing, u_tile2 of the top netlist instantiating a module that no
# netlist defines, and a core period of 600 ps, whose setup misses must
# fail FLAT_REQUIRE_MET=1.
FLAT_SELFTEST := $(FLAT_OUT)/selftest
flat_selftest = $(MAKE) --no-print-directory -f $(FLAT_MK) flat-timing FLAT_MODES=func FLAT_CORNERS=ss \
  FLAT_OUT=$(FLAT_SELFTEST)/$(1) $(2) > $(FLAT_SELFTEST)/$(1).log 2>&1

flat-timing-selftest: $(LIB)/.unpacked $(LIB)/.unpacked_tt
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)
	! $(call flat_selftest,spef,FLAT_PARASITICS=spef FLAT_TILE_SPEF=$(FLAT_SELFTEST)/missing.spef)
	grep 'missing input files:.*$(FLAT_SELFTEST)/missing.spef' $(FLAT_SELFTEST)/spef/func_ss.log
	sed 's/^ bgs_tile u_tile2 (/ bgs_tile_unlinked u_tile2 (/' $(FLAT_TOP_NETLIST) > $(FLAT_SELFTEST)/unlinked.v
	grep -q '^ bgs_tile_unlinked u_tile2 (' $(FLAT_SELFTEST)/unlinked.v
	! $(call flat_selftest,link,FLAT_PARASITICS=none FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/unlinked.v)
	grep 'u_tile2 is bgs_tile_unlinked, not the bgs_tile netlist' $(FLAT_SELFTEST)/link/func_ss.log
	sed 's/ ? 10000 : 1000}]$$/ ? 10000 : 600}]/' constraints/urchin_bgs.sdc > $(FLAT_SELFTEST)/fast_clock.sdc
	grep -q '^set core_period .* : 600}]$$' $(FLAT_SELFTEST)/fast_clock.sdc
	! $(call flat_selftest,slack,FLAT_REQUIRE_MET=1 FLAT_SDC="$(FLAT_SELFTEST)/fast_clock.sdc constraints/urchin_bgs_scan.sdc")
	grep '^negative slack in func mode at ss' $(FLAT_SELFTEST)/slack.log
	@echo "flat-timing-selftest: the three bad inputs fail the target"
