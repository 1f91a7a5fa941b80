# Scan shift simulation of a level's gate netlist (Icarus)
#
#   make scan-check LEVEL=bgs_tile [NETLIST=path]
#   make scan-check-selftest LEVEL=bgs_tile [NETLIST=path]
#
# At the top, SCAN_PARTITION_NETLISTS gives the tile and unit netlists that
# the top instantiates.

# NETLIST is taken from the command line alone, because other fragments
# give it defaults of their own.
SCAN_TILE = build/bgs_tile$(if $(filter-out 1,$(LANES)),_l$(LANES))
SCAN_LEVEL_DIR = $(if $(filter bgs_tile,$(LEVEL)),$(SCAN_TILE),build/$(LEVEL))
SCAN_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(SCAN_LEVEL_DIR)/6_final.v)
SCAN_PARTITION_NETLISTS ?= $(SCAN_TILE)/6_final.v build/bgs_splat_slice/6_final.v
SCAN_DIR ?= $(SCAN_LEVEL_DIR)/scan
SCAN_TIMEOUT ?= 600
SCAN_FAULTS := cut swap

SCAN_CHECK = python3 tests/scan/scan_check.py --level $(LEVEL) \
  $(if $(filter urchin_bgs,$(LEVEL)),$(addprefix --partition ,$(SCAN_PARTITION_NETLISTS))) \
  --lib-dir build/asap7/lib --macro-models rtl/models --timeout $(SCAN_TIMEOUT)

.PHONY: scan-check scan-check-selftest $(addprefix scan-selftest-,$(SCAN_FAULTS))

scan-check: build/asap7/lib/.unpacked
	mkdir -p $(SCAN_DIR)
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) > $(SCAN_DIR)/scan_check.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/scan_check.log; exit $$status

# Each bad netlist must fail on a chain, not on a tool error: one SI pin
# left open (cut), and the SI nets of two flops exchanged (swap). The two
# runs are independent, so -j2 runs them side by side.
scan-check-selftest: $(addprefix scan-selftest-,$(SCAN_FAULTS))
	@echo "scan-check-selftest: every bad netlist fails the check"

$(addprefix scan-selftest-,$(SCAN_FAULTS)): scan-selftest-%: build/asap7/lib/.unpacked
	mkdir -p $(SCAN_DIR)/selftest
	python3 tests/scan/scan_break.py $* $(SCAN_NETLIST) $(SCAN_DIR)/selftest/$*.v
	if $(SCAN_CHECK) --netlist $(SCAN_DIR)/selftest/$*.v --out $(SCAN_DIR)/selftest/$* \
	  > $(SCAN_DIR)/selftest/$*.log 2>&1; then \
	  cat $(SCAN_DIR)/selftest/$*.log; echo "the check passed a netlist with a $* fault"; exit 1; \
	fi
	grep -E '^chain .*FAIL|^flops on chains' $(SCAN_DIR)/selftest/$*.log
	tail -n 1 $(SCAN_DIR)/selftest/$*.log | grep '^FAIL scan'
