# Block testbench of the splat row accumulator (Verilator)
#
#   make splat-test [SPLAT_SEED=1]
#   make splat-test-selftest       planted faults, each of which must fail the test

SPLAT_DIR ?= build/splat
SPLAT_SEED ?= 1
SPLAT_JOBS ?= 2
SPLAT_TIMEOUT ?= 120
SPLAT_TB := tests/splat/tile_splat_tb.sv
SPLAT_RTL := rtl/tile/tile_splat.sv
SPLAT_MODELS := rtl/tile/tile_delay_rf.sv rtl/models/fakeregfile_64x64.sv rtl/common/clock_gate.sv \
  tb/cells/ICGx1_ASAP7_75t_R.v

# $(1) build folder, $(2) accumulator source. The C++ is built at -O0, since
# the build takes far longer than the one-second run.
splat_build = verilator --binary --timing --build-jobs $(SPLAT_JOBS) -CFLAGS -O0 \
  --x-assign unique --x-initial unique --top-module tile_splat_tb --Mdir $(1) -o tile_splat_tb \
  $(SPLAT_TB) $(2) $(SPLAT_MODELS) > $(1)/build.log 2>&1 || (tail -n 20 $(1)/build.log; false)

# Registers and register files start random, and a run that ends without
# the PASS line fails.
splat_run = timeout $(SPLAT_TIMEOUT) $(1)/tile_splat_tb +seed=$(SPLAT_SEED) +verilator+seed+$(SPLAT_SEED) \
  +verilator+rand+reset+2 > $(1)/run_$(SPLAT_SEED).log 2>&1

.PHONY: splat-test splat-test-selftest

splat-test: $(SPLAT_DIR)/good/tile_splat_tb
	$(call splat_run,$(SPLAT_DIR)/good); status=$$?; cat $(SPLAT_DIR)/good/run_$(SPLAT_SEED).log; \
	  [ $$status -eq 0 ] && grep -q '^PASS tile_splat$$' $(SPLAT_DIR)/good/run_$(SPLAT_SEED).log

$(SPLAT_DIR)/good/tile_splat_tb: $(SPLAT_TB) $(SPLAT_RTL) $(SPLAT_MODELS)
	rm -rf $(SPLAT_DIR)/good
	mkdir -p $(SPLAT_DIR)/good
	$(call splat_build,$(SPLAT_DIR)/good,$(SPLAT_RTL))

# Planted faults: the flush starts at sum_last, a cycle before the last write
# of the row lands, and the third forwarded sum is never taken.
SPLAT_FAULTS := flush_early no_oldest
SPLAT_FAULT_flush_early := s/if (written_last) begin/if (sum_last) begin/
SPLAT_FAULT_no_oldest := s/take_oldest <= oldest_match .*;/take_oldest <= 1'b0;/

.PHONY: $(addprefix splat-selftest-,$(SPLAT_FAULTS))

splat-test-selftest: $(addprefix splat-selftest-,$(SPLAT_FAULTS))
	@echo "splat-test-selftest: the test fails on every planted fault"

# Each copy must differ from the RTL in exactly one line, and the test must
# fail on a mismatch rather than on a build error.
$(addprefix splat-selftest-,$(SPLAT_FAULTS)): splat-selftest-%: $(SPLAT_TB) $(SPLAT_RTL) $(SPLAT_MODELS)
	rm -rf $(SPLAT_DIR)/$*
	mkdir -p $(SPLAT_DIR)/$*
	sed "$(SPLAT_FAULT_$*)" $(SPLAT_RTL) > $(SPLAT_DIR)/$*/tile_splat.sv
	[ "$$(diff $(SPLAT_RTL) $(SPLAT_DIR)/$*/tile_splat.sv | grep -c '^>')" -eq 1 ]
	$(call splat_build,$(SPLAT_DIR)/$*,$(SPLAT_DIR)/$*/tile_splat.sv)
	-$(call splat_run,$(SPLAT_DIR)/$*)
	@if grep -q '^PASS tile_splat' $(SPLAT_DIR)/$*/run_$(SPLAT_SEED).log; then \
	  echo "the test passed with the fault $*"; exit 1; \
	fi
	grep -m 3 '^ERROR' $(SPLAT_DIR)/$*/run_$(SPLAT_SEED).log
	grep '^FAIL tile_splat' $(SPLAT_DIR)/$*/run_$(SPLAT_SEED).log
