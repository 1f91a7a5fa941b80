# GDS layers that differ between two streams
#
#   make gds-layers                      the full tile against the routed round tile
#   make gds-layers GDS_A=... GDS_B=... GDS_TOP=... GDS_REPORT=...   any two streams
#   make gds-layers-selftest             copies of a GDS with one added rectangle, on Active and on M3
#
# A layer below M1 that differs fails, and so does a layer that the kit's
# layer properties do not name.

GDS_A ?= build/bgs_tile_round/6_final.gds
GDS_B ?= build/bgs_tile_full/6_final.gds
GDS_TOP ?= bgs_tile
GDS_REPORT ?= build/bgs_tile_full/gds_layers.rpt
GDS_SELFTEST_GDS ?= build/bgs_tile_round/6_final.gds
GDS_SELFTEST_TOP ?= bgs_tile
GDS_SELFTEST_OUT ?= build/checks/gds_layers

.PHONY: gds-layers gds-layers-selftest

gds-layers:
	mkdir -p $(dir $(GDS_REPORT))
	$(PYTHON_EXE) flow/gds_layers.py $(GDS_A) $(GDS_B) $(GDS_TOP) $(GDS_REPORT)

gds_copy = $(PYTHON_EXE) flow/selftest/add_rectangle.py $(GDS_SELFTEST_GDS) $(GDS_SELFTEST_OUT)/$(1).gds \
  $(GDS_SELFTEST_TOP) $(2)
gds_compare = $(PYTHON_EXE) flow/gds_layers.py $(GDS_SELFTEST_GDS) $(GDS_SELFTEST_OUT)/$(1).gds \
  $(GDS_SELFTEST_TOP) $(GDS_SELFTEST_OUT)/$(1).rpt > $(GDS_SELFTEST_OUT)/$(1).log 2>&1
gds_last = test "$$(tail -n 1 $(GDS_SELFTEST_OUT)/$(1).rpt)" = "$(2)" || (tail -n 5 $(GDS_SELFTEST_OUT)/$(1).log; false)

# The report's last line must match exactly, so a copy that also shows a
# second layer, or a crash that leaves no report, fails the self-test.
gds-layers-selftest:
	mkdir -p $(GDS_SELFTEST_OUT)
	$(call gds_copy,active,11/0)
	$(call gds_copy,m3,30/0)
	! $(call gds_compare,active)
	$(call gds_last,active,FAIL layers below M1 differ: Active drawing (11/0))
	$(call gds_compare,m3) || (tail -n 5 $(GDS_SELFTEST_OUT)/m3.log; false)
	$(call gds_last,m3,PASS no layer below M1 differs; 1 layers differ: M3 drawing (30/0))
	@echo "gds-layers-selftest: the Active copy fails on Active alone and the M3 copy passes with M3 listed"
